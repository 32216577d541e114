// Header parser. The IPv4 fields of a packet are decoded as its first beat
// goes by, and the rest of the stack is parsed in one cycle when the second
// beat is on the write bus, or in the cycle after a one-beat packet. Each
// packet is then classed, and only those that get a record or the E flag
// take a queue entry. A packet that ends before the end of its bitmap is
// not an INT packet, so no byte past the end of a packet is ever used.
module hdr_parser
  import int_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_eop,
  input  logic [5:0]   beat_empty,

  input  logic [15:0]  cfg_udp_port,
  input  logic         cfg_insert_enable,

  output logic         desc_valid,
  output logic         desc_int,
  output pkt_desc_t    desc,
  input  logic         desc_ready,
  output logic [3:0]   headers_held,

  output logic         count_unsupported
);

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [3:0]  SHIM_TYPE_MD   = 4'd1;
  localparam logic [3:0]  MD_VERSION     = 4'd2;

  // The UDP header starts at byte 34 + 4 x slot, slot 0 to 11, and the
  // parser reads 16 bytes from its destination port on.
  localparam int WINDOW_BYTES = 16;
  localparam int FIRST_BYTE   = 36;
  localparam int SLOTS        = 12;

  logic         first_beat;
  logic         second_beat;
  logic         single_pending;
  logic         parse;
  logic [3:0]   queue_entries;

  logic         vlan_tag;
  logic [95:0]  ip_header;
  logic         header_ok;

  logic [223:0] head_bytes;
  logic [5:0]   head_empty;
  logic         vlan;
  logic [3:0]   ihl;
  logic [3:0]   udp_slot;
  logic         ip_ok;
  logic [15:0]  ip_length;
  logic [15:0]  ip_checksum;

  logic [7:0]   window [WINDOW_BYTES];
  logic [7:0]   stack_head;
  logic [7:0]   bitmap_end;
  logic [7:0]   packet_length;
  logic         length_known;
  logic [8:0]   instructions;
  logic [3:0]   words;
  logic [16:0]  ip_length_grown;
  logic [8:0]   shim_length_grown;
  logic         int_ok;
  logic         hop_exceeded;
  logic         unsupported;
  pkt_desc_t    parsed;

  // Beat position in the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat     <= 1'b1;
      second_beat    <= 1'b0;
      single_pending <= 1'b0;
    end else begin
      single_pending <= beat_valid & first_beat & beat_eop;
      if (beat_valid) begin
        first_beat  <= beat_eop;
        second_beat <= first_beat & ~beat_eop;
      end
    end
  end

  assign parse = (beat_valid & second_beat) | single_pending;

  // Headers that may still take a queue entry: those queued and the one
  // being parsed
  assign headers_held = queue_entries + 4'(second_beat | single_pending);

  // IPv4 header of the first beat. Every packet is 60 bytes or more, so
  // these bytes always belong to it.
  always_comb begin
    logic       type_ok;
    logic [7:0] flags;
    vlan_tag  = beat_data[8*12 +: 16] == {ETHERTYPE_VLAN[7:0], ETHERTYPE_VLAN[15:8]};
    ip_header = vlan_tag ? beat_data[8*18 +: 96] : beat_data[8*14 +: 96];
    type_ok   = vlan_tag ? (beat_data[8*16 +: 16] == {ETHERTYPE_IPV4[7:0], ETHERTYPE_IPV4[15:8]})
                         : (beat_data[8*12 +: 16] == {ETHERTYPE_IPV4[7:0], ETHERTYPE_IPV4[15:8]});
    flags     = ip_header[55:48];
    header_ok = type_ok
             && ip_header[7:4] == 4'd4
             && ip_header[3:0] >= 4'd5
             && ip_header[79:72] == PROTOCOL_UDP
             && flags[5:0] == 6'd0
             && ip_header[63:56] == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first_beat) begin
      head_bytes  <= beat_data[511:8*FIRST_BYTE];
      head_empty  <= beat_empty;
      vlan        <= vlan_tag;
      ihl         <= ip_header[3:0];
      udp_slot    <= ip_header[3:0] - 4'd5 + {3'd0, vlan_tag};
      ip_ok       <= header_ok;
      ip_length   <= {ip_header[23:16], ip_header[31:24]};
      ip_checksum <= {ip_header[87:80], ip_header[95:88]};
    end
  end

  // Packet length where it ends in its first two beats
  assign length_known  = single_pending | (beat_valid & beat_eop);
  assign packet_length = single_pending ? (8'd64 - {2'd0, head_empty}) : (8'd128 - {2'd0, beat_empty});

  // UDP, shim and INT-MD window, from the kept bytes and the second beat
  always_comb begin
    logic [1023:0] stack;
    stack = {beat_data, head_bytes, {8*FIRST_BYTE{1'b0}}};
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      window[j] = 8'h00;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (udp_slot == 4'(slot)) begin
          window[j] = stack[8*(FIRST_BYTE + 4*slot + j) +: 8];
        end
      end
    end
  end

  // Record length of bitmap bits 0 to 8, bit 0 first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      instructions[i] = window[14][7-i];
    end
    instructions[8] = window[15][7];
    words = 4'd0;
    for (int i = 0; i < 9; i++) begin
      words = words + ((i >= 4 && i <= 6) ? {2'd0, instructions[i], 1'b0} : {3'd0, instructions[i]});
    end
  end

  // Class, in the order of the interface document
  assign stack_head      = 8'd58 + {2'd0, udp_slot, 2'd0};
  assign bitmap_end      = 8'd52 + {2'd0, udp_slot, 2'd0};
  assign ip_length_grown = {1'b0, ip_length} + {11'd0, words, 2'd0};
  assign shim_length_grown = {1'b0, window[7]} + {5'd0, words};

  assign int_ok = ip_ok
               && !(length_known && packet_length < bitmap_end)
               && cfg_insert_enable
               && cfg_udp_port != 16'd0
               && {window[0], window[1]} == cfg_udp_port
               && window[6][7:4] == SHIM_TYPE_MD
               && window[10][7:4] == MD_VERSION;

  assign hop_exceeded = window[13] == 8'd0;

  assign unsupported = window[15][6:0] != 7'd0
                    || {1'b0, words} != window[12][4:0]
                    || words == 4'd0
                    || words > 4'(RECORD_WORDS)
                    || window[7] < 8'd3
                    || shim_length_grown[8]
                    || ip_length_grown[16]
                    || (length_known && packet_length < stack_head);

  always_comb begin
    parsed.set_e        = hop_exceeded;
    parsed.words        = words;
    parsed.instructions = instructions;
    parsed.vlan         = vlan;
    parsed.ihl          = ihl;
    parsed.ip_length    = ip_length;
    parsed.ip_checksum  = ip_checksum;
    parsed.udp_length   = {window[2], window[3]};
    parsed.udp_checksum = {window[4], window[5]};
    parsed.shim_length  = window[7];
    parsed.e_flag       = window[10][E_FLAG_BIT];
    parsed.hop_count    = window[13];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_unsupported <= 1'b0;
    end else begin
      count_unsupported <= parse & int_ok & ~hop_exceeded & unsupported;
    end
  end

  // Waiting for metadata
  desc_queue #(
    .DEPTH (HEADER_DEPTH)
  ) u_desc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (parse),
    .push_int   (int_ok & (hop_exceeded | ~unsupported)),
    .push_desc  (parsed),
    .pop_valid  (desc_valid),
    .pop_int    (desc_int),
    .pop_desc   (desc),
    .pop_ready  (desc_ready),
    .entries    (queue_entries)
  );

endmodule
