// Metadata link register slice between the md pins and one slice
//
// A two-entry skid buffer: the main register drives the slice and the skid
// register catches the word that arrives in the cycle the slice stalls. The
// ready toward the pins comes straight from a flop, so the traffic manager
// sees no path into the slice. Bits 15:0 (reserved) are not stored.
module md_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [191:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  output logic         link
);

  logic         ready_q;
  logic         main_valid;
  logic         skid_valid;
  logic [191:16] main_data_n;
  logic [191:16] skid_data_n;

  logic         in_fire;
  logic         main_drains;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid_next;

  // Load decisions
  // The banks load whenever they could take a word, valid or not, and only the valid
  // flops look at in_valid. Gating the loads with in_valid put the pin's valid ahead of
  // 352 bank enables, which missed setup from the far channels.
  assign in_fire = in_valid & ready_q;
  assign main_drains = ~main_valid | out_ready;
  assign main_load = skid_valid ? out_ready : main_drains;
  assign skid_load = ready_q & ~main_drains;
  assign skid_valid_next = (skid_valid & ~out_ready) | (in_fire & ~main_drains);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      link <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      main_valid <= skid_valid | in_fire | (main_valid & ~out_ready);
      skid_valid <= skid_valid_next;
      link <= 1'b1;
    end
  end

  // Data banks
  // The banks load through enables, not clock gates. A gate's enable comes from the md
  // pins and from the slice several hundred microns away, and a gate sits early in the
  // clock tree, which took about 170 ps from those paths. The banks hold the data
  // inverted, since the kit's flops only have a QN output, which saves an inverter on
  // every bit.
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_n <= skid_valid ? skid_data_n : ~in_data[191:16];
    end
    if (skid_load) begin
      skid_data_n <= ~in_data[191:16];
    end
  end

  assign in_ready = ready_q;
  assign out_data = {~main_data_n, 16'd0};
  assign out_valid = main_valid;

endmodule
