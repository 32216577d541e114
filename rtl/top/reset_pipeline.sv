// Core reset tree from the synchronizer to the top, the channels and the slices
module reset_pipeline (
  input  logic       clk,
  input  logic       rst_in_n,
  output logic       rst_top_n,
  output logic [7:0] rst_port_n,
  output logic [7:0] rst_slice_n
);

  // A slice registers its reset once more inside, so the slice taps are one
  // stage shorter than those of the top's own units. Every flop of the core
  // then enters and leaves reset in the same cycle, four cycles after the
  // synchronizer, and the register bus master, the AXI clock and the links
  // never see a neighbour still in reset.
  logic       stage1;
  logic       stage2_north;
  logic       stage2_south;
  logic       stage3_top;
  logic [7:0] stage3_port;
  logic       stage4_top;
  logic [7:0] stage4_port;

  // Trunk in the north channel
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
  end

  // Branches for the north and south halves
  always_ff @(posedge clk) begin
    stage2_north <= stage1;
    stage2_south <= stage1;
  end

  // Channel taps
  always_ff @(posedge clk) begin
    stage3_top <= stage2_north;
    stage3_port[7] <= stage2_north;
    stage3_port[6] <= stage2_north;
    stage3_port[5] <= stage2_north;
    stage3_port[4] <= stage2_north;
    stage3_port[3] <= stage2_south;
    stage3_port[2] <= stage2_south;
    stage3_port[1] <= stage2_south;
    stage3_port[0] <= stage2_south;
  end

  // Local stage of the top's units
  always_ff @(posedge clk) begin
    stage4_top <= stage3_top;
    stage4_port <= stage3_port;
  end

  assign rst_top_n = stage4_top;
  assign rst_port_n = stage4_port;
  assign rst_slice_n = stage3_port;

endmodule
