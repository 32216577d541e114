// Packet input register at the west pins, credit return and link state.
// Every beat is captured right at the pins and written to the ring in the
// next cycle unless the ring is full. We count ring occupancy ourselves
// (beats written minus beats freed) and return one credit per freed beat
// after the 64 initial ones, so a credit is never lost when both meet.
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

  output logic         wr_valid,
  output logic [511:0] wr_data,
  output logic         wr_eop,
  output logic [5:0]   wr_empty,
  output logic         wr_error,
  output logic         overflow
);

  logic       link;
  logic       beat_valid;
  logic       ring_full;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic [6:0] credits_owed;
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

  // Ring occupancy
  assign wr_valid = beat_valid & ~ring_full;
  assign overflow = beat_valid & ring_full;

  always_comb begin
    occupancy_next = occupancy;
    if (wr_valid && !ring_freed) begin
      occupancy_next = occupancy + 7'd1;
    end else if (!wr_valid && ring_freed) begin
      occupancy_next = occupancy - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 7'd0;
      ring_full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      ring_full <= (occupancy_next == 7'(RING_DEPTH));
    end
  end

  // Credit return
  assign credit_send = link & (credits_owed != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed  <= 7'(RING_DEPTH);
      pkt_in_credit <= 1'b0;
    end else begin
      credits_owed  <= credits_owed + {6'd0, ring_freed} - {6'd0, credit_send};
      pkt_in_credit <= credit_send;
    end
  end

endmodule
