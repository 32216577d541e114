// Two-beat output queue at the east pins, with the transmitted byte count
module pkt_out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic [1:0]   in_sop_segment,
  input  logic         in_eop,
  input  logic [5:0]   in_eop_byte,
  input  logic         in_error,
  output logic [511:0] pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic         pkt_out_sop,
  output logic [1:0]   pkt_out_sop_segment,
  output logic         pkt_out_eop,
  output logic [5:0]   pkt_out_eop_byte,
  output logic         pkt_out_error,
  output logic [6:0]   tx_bytes
);

  localparam int FLAG_BITS = 11;
  localparam int LANES = 16;

  logic [511:0]         entry_data [2];
  logic [FLAG_BITS-1:0] entry_flags [2];
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic [LANES:0]       head;
  logic                 tail;
  logic                 push;
  logic                 pop;
  logic [6:0]           head_bytes;
  logic [6:0]           start_bytes;

  assign push = in_valid && in_ready;
  assign pop = pkt_out_valid && pkt_out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Packet bytes in the beat at the pins
  assign start_bytes = 7'd64 - {1'b0, pkt_out_sop_segment, 4'd0};

  always_comb begin
    if (pkt_out_sop && pkt_out_eop && pkt_out_eop_byte >= {pkt_out_sop_segment, 4'd0}) begin
      head_bytes = {1'b0, pkt_out_eop_byte} + 7'd1 - {1'b0, pkt_out_sop_segment, 4'd0};
    end else if (pkt_out_sop && pkt_out_eop) begin
      head_bytes = {1'b0, pkt_out_eop_byte} + 7'd1 + start_bytes;
    end else if (pkt_out_sop) begin
      head_bytes = start_bytes;
    end else if (pkt_out_eop) begin
      head_bytes = {1'b0, pkt_out_eop_byte} + 7'd1;
    end else begin
      head_bytes = 7'd64;
    end
  end

  // The MAC ready only reaches these few control flops. The queue entries
  // load under control of flops, and the pins are driven from a two-way mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= 1'b0;
      in_ready <= 1'b0;
      pkt_out_valid <= 1'b0;
      tx_bytes <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= ~head;
      end
      in_ready <= count_next != 2'd2;
      pkt_out_valid <= count_next != 2'd0;
      tx_bytes <= pop ? head_bytes : 7'd0;
    end
  end

  // Queue entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[tail] <= in_data;
    end
  end

  // The flags are reset so that the pins never show an unknown flag, even
  // while valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_flags[0] <= '0;
      entry_flags[1] <= '0;
    end else if (push) begin
      entry_flags[tail] <= {in_sop, in_sop_segment, in_eop, in_eop_byte, in_error};
    end
  end

  // The read select is kept in one copy for each 32-bit lane of the pins and
  // one for the flags. A single flop drove 523 multiplexers through a deep
  // buffer tree, which was the latest path to the east pins.
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    assign pkt_out_data[32*k +: 32] = entry_data[head[k]][32*k +: 32];
  end

  assign {pkt_out_sop, pkt_out_sop_segment, pkt_out_eop, pkt_out_eop_byte, pkt_out_error} = entry_flags[head[LANES]];

endmodule
