// Reset from unknown state, then no X or Z on the control outputs
`timescale 1ps/1ps

module reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_tod = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_tod_n = 1'b0;

  `include "xcheck_dut.svh"
  `include "xcheck_outputs.svh"

  // Clocks
  // clk_core alternates 470 and 471 ps phases for its 941 ps period.
  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  always #3200 clk_tod = ~clk_tod;

  // Reset lengths
  // Defaults are twice the minimum of each reset. The AXI count starts at
  // the core release, because axi_aclk is stopped until then.
  int core_reset_cycles = 32;
  int axi_reset_cycles = 16;
  int tod_reset_cycles = 8;
  int judged_cycles = 400;

  int cycle = 0;
  int release_cycle = -1;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    void'($value$plusargs("tod_reset_cycles=%d", tod_reset_cycles));
    void'($value$plusargs("judged_cycles=%d", judged_cycles));
    $display("resets: rst_core_n %0d clk_core cycles, rst_axi_n %0d axi_aclk cycles, rst_tod_n %0d clk_tod cycles",
             core_reset_cycles, axi_reset_cycles, tod_reset_cycles);
  end

  // Releases are placed on falling edges to keep them clear of the sampling edge.
  initial begin
    #1;
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = cycle;
  end

  initial begin
    #1;
    repeat (tod_reset_cycles) @(posedge clk_tod);
    @(negedge clk_tod);
    rst_tod_n = 1'b1;
  end

  initial begin
    wait (rst_core_n === 1'b1);
    repeat (axi_reset_cycles) @(posedge axi_aclk);
    @(negedge axi_aclk);
    rst_axi_n = 1'b1;
  end

  // Per-output tallies
  int unknown_count [OUTPUT_COUNT];
  int first_unknown [OUTPUT_COUNT];
  int reset_samples [LINK_COUNT];
  int reset_not_low [LINK_COUNT];
  int first_up [LINK_COUNT];
  int drops [LINK_COUNT];
  int judged = 0;

  initial begin
    foreach (first_unknown[index]) first_unknown[index] = -1;
    foreach (first_up[index]) first_up[index] = -1;
  end

  // Sampling mid-cycle
  // Links are judged in the second half of the core reset, when the
  // synchronizer and the reset pipeline have had time to clear them.
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && cycle >= core_reset_cycles / 2) begin
      for (int index = 0; index < LINK_COUNT; index++) begin
        reset_samples[index]++;
        if (link_value[index] !== 1'b0)
          reset_not_low[index]++;
      end
    end

    if (release_cycle >= 0 && cycle > release_cycle && judged < judged_cycles) begin
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        if (output_unknown[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = judged;
          unknown_count[index]++;
        end
      end
      for (int index = 0; index < LINK_COUNT; index++) begin
        if (link_value[index] === 1'b1 && first_up[index] < 0)
          first_up[index] = judged;
        else if (link_value[index] !== 1'b1 && first_up[index] >= 0)
          drops[index]++;
      end
      judged++;
    end

    cycle++;
  end

  // Verdict
  initial begin
    int known;
    int links_good;
    bit good;

    known = 0;
    links_good = 0;
    wait (judged == judged_cycles);
    @(posedge clk_core);

    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      good = unknown_count[index] == 0;
      known += good;
      $display("output %s unknown %0d of %0d first %0d: %s", OUTPUT_NAMES[index], unknown_count[index],
               judged, first_unknown[index], good ? "ok" : "FAIL");
    end

    // A link must be seen low in reset, come up after the release and stay up.
    for (int index = 0; index < LINK_COUNT; index++) begin
      good = reset_samples[index] > 0 && reset_not_low[index] == 0 && first_up[index] >= 0 && drops[index] == 0;
      links_good += good;
      $display("link %s reset samples %0d not low %0d up at %0d drops %0d: %s", LINK_NAMES[index],
               reset_samples[index], reset_not_low[index], first_up[index], drops[index], good ? "ok" : "FAIL");
    end

    $display("reset xcheck: %0d of %0d outputs known, %0d of %0d links low in reset and up after it, over %0d cycles",
             known, OUTPUT_COUNT, links_good, LINK_COUNT, judged);
    if (known != OUTPUT_COUNT || links_good != LINK_COUNT)
      $error("reset xcheck failed");
    $finish;
  end

  // A hung run still ends, without a summary line.
  initial begin
    #2_000_000;
    $error("reset xcheck timed out at cycle %0d", cycle);
    $finish;
  end

endmodule
