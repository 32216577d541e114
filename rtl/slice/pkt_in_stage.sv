// Packet input register at the west pins, credit return and link state.
// Every beat is captured at the pins and written to the ring in the next
// cycle. A credit goes out only while the ring has room for it and while the
// credits out plus the headers that the parser still holds stay within the
// descriptor queue, because every credit may bring the first beat of a new
// INT packet.
module pkt_in_stage
  import int_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] pkt_in_data,
  input  logic         pkt_in_valid,
  input  logic         pkt_in_eop,
  input  logic [5:0]   pkt_in_empty,
  input  logic         pkt_in_error,
  output logic         pkt_in_credit,
  output logic         pkt_in_link,

  input  logic         ring_freed,
  input  logic [3:0]   headers_held,
  input  logic         header_leaving,

  output logic         wr_valid,
  output logic [511:0] wr_data,
  output logic         wr_eop,
  output logic [5:0]   wr_empty,
  output logic         wr_error,
  output logic         overflow
);

  logic       link;
  logic       beat_valid;
  logic [6:0] occupancy;
  logic [3:0] credits_out;
  logic [4:0] window;
  logic       ring_room;
  logic       header_room;
  logic       credit_send;

  // Link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link <= 1'b0;
    end else begin
      link <= 1'b1;
    end
  end

  assign pkt_in_link = link;

  // Input register
  always_ff @(posedge clk) begin
    wr_data  <= pkt_in_data;
    wr_eop   <= pkt_in_eop;
    wr_empty <= pkt_in_empty;
    wr_error <= pkt_in_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pkt_in_valid & link;
    end
  end

  // A beat sent without a credit is a protocol error and is dropped
  assign wr_valid = beat_valid & (credits_out != 4'd0);
  assign overflow = beat_valid & (credits_out == 4'd0);

  // Ring occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
    end else begin
      occupancy <= occupancy + 7'(wr_valid) - 7'(ring_freed);
    end
  end

  // Credit return. The header bound uses the registered count, but a header
  // that leaves the queue in this cycle frees its slot at once.
  assign window      = 5'(credits_out) + 5'(headers_held) - 5'(header_leaving);
  assign ring_room   = occupancy + 7'(credits_out) < 7'(RING_DEPTH);
  assign header_room = window < 5'(HEADER_DEPTH);
  assign credit_send = link & ring_room & header_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_out   <= 4'd0;
      pkt_in_credit <= 1'b0;
    end else begin
      credits_out   <= credits_out + 4'(credit_send) - 4'(wr_valid);
      pkt_in_credit <= credit_send;
    end
  end

endmodule
