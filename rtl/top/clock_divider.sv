// AXI clock: clk_core gated on alternate cycles
module clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_axi
);

  logic phase;

  // The phase flop holds the gate closed through a core reset, which keeps
  // clk_axi low until the release.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

endmodule
