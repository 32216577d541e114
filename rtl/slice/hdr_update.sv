// New header fields of a packet, in step with the record builder. The first
// stage adds the record length to the lengths and forms the IPv4 checksum
// and everything of the UDP checksum but the record (RFC 1624,
// HC' = ~(~HC + ~m + m') for every changed 16-bit word). The second stage
// adds the record's sum and loads the context. With the E flag alone only
// the flag byte and the UDP checksum change.
module hdr_update
  import int_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        first_load,
  input  logic        desc_int,
  input  pkt_desc_t   desc,

  input  logic        second_load,
  input  logic [41:0] stage_record_sum,

  output pkt_ctx_t    ctx,

  output logic        count_inserted,
  output logic        count_hop_exceeded
);

  logic        insert;
  logic        set_e;
  logic        keep_zero;
  logic [3:0]  words;
  logic [6:0]  ip_offset;
  logic [6:0]  udp_offset;
  logic [15:0] ip_length;
  logic [15:0] ip_checksum;
  logic [15:0] udp_length;
  logic [15:0] udp_partial;
  logic [7:0]  shim_length;
  logic [7:0]  hop_count;

  logic [15:0] ip_length_next;
  logic [15:0] udp_length_next;
  logic [7:0]  shim_length_next;
  logic [7:0]  hop_count_next;
  logic [15:0] ip_sum;
  logic [15:0] udp_sum;
  logic [15:0] udp_checksum;
  pkt_ctx_t    next_ctx;

  // One's complement sum of a wide integer
  function automatic logic [15:0] fold(input logic [21:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + {11'd0, value[21:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  // New field values
  assign ip_length_next   = desc.ip_length + {10'd0, desc.words, 2'd0};
  assign udp_length_next  = desc.udp_length + {10'd0, desc.words, 2'd0};
  assign shim_length_next = desc.shim_length + {4'd0, desc.words};
  assign hop_count_next   = desc.hop_count - 8'd1;

  // IPv4 header checksum
  always_comb begin
    logic [21:0] total;
    total  = {6'd0, ~desc.ip_checksum} + {6'd0, ~desc.ip_length} + {6'd0, ip_length_next};
    ip_sum = fold(total);
  end

  // UDP checksum without the record. The UDP length counts twice, in the
  // header and in the pseudo-header.
  always_comb begin
    logic [21:0] total;
    total = {6'd0, ~desc.udp_checksum};
    if (desc.set_e) begin
      // m' - m of the flag word, zero when the flag was already set
      if (!desc.e_flag) begin
        total = total + {6'd0, 8'(1 << E_FLAG_BIT), 8'd0};
      end
    end else begin
      total = total + {6'd0, ~desc.udp_length} + {6'd0, udp_length_next}
                    + {6'd0, ~desc.udp_length} + {6'd0, udp_length_next}
                    + {6'd0, ~{8'd0, desc.shim_length}} + {14'd0, shim_length_next}
                    + {6'd0, ~{8'd0, desc.hop_count}} + {14'd0, hop_count_next};
    end
    udp_sum = fold(total);
  end

  // First stage
  always_ff @(posedge clk) begin
    if (first_load) begin
      insert     <= desc_int & ~desc.set_e;
      set_e      <= desc_int & desc.set_e;
      keep_zero  <= desc.udp_checksum == 16'd0;
      words      <= desc.words;
      ip_offset  <= desc.vlan ? 7'd18 : 7'd14;
      udp_offset <= (desc.vlan ? 7'd18 : 7'd14) + {1'b0, desc.ihl, 2'd0};
      udp_partial <= udp_sum;
      if (desc.set_e) begin
        ip_length   <= desc.ip_length;
        ip_checksum <= desc.ip_checksum;
        udp_length  <= desc.udp_length;
        shim_length <= desc.shim_length;
        hop_count   <= desc.hop_count;
      end else begin
        ip_length   <= ip_length_next;
        ip_checksum <= ~ip_sum;
        udp_length  <= udp_length_next;
        shim_length <= shim_length_next;
        hop_count   <= hop_count_next;
      end
    end
  end

  // Record sum, and the zero rules of the UDP checksum
  always_comb begin
    logic [21:0] total;
    total = {6'd0, udp_partial};
    if (insert) begin
      total = total + {6'd0, stage_record_sum[15:0]} + {17'd0, stage_record_sum[20:16]}
                    + {6'd0, stage_record_sum[36:21]} + {17'd0, stage_record_sum[41:37]};
    end
    udp_checksum = ~fold(total);
    if (keep_zero) begin
      udp_checksum = 16'd0;
    end else if (udp_checksum == 16'd0) begin
      udp_checksum = 16'hFFFF;
    end
  end

  always_comb begin
    next_ctx.insert       = insert;
    next_ctx.set_e        = set_e;
    next_ctx.stack_head   = udp_offset + 7'd24;
    next_ctx.words        = words;
    next_ctx.ip_offset    = ip_offset;
    next_ctx.udp_offset   = udp_offset;
    next_ctx.ip_length    = ip_length;
    next_ctx.ip_checksum  = ip_checksum;
    next_ctx.udp_length   = udp_length;
    next_ctx.udp_checksum = udp_checksum;
    next_ctx.shim_length  = shim_length;
    next_ctx.hop_count    = hop_count;
  end

  // Context register
  always_ff @(posedge clk) begin
    if (second_load) begin
      ctx <= next_ctx;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_inserted     <= 1'b0;
      count_hop_exceeded <= 1'b0;
    end else begin
      count_inserted     <= second_load & insert;
      count_hop_exceeded <= second_load & set_e;
    end
  end

endmodule
