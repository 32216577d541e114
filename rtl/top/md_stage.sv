// Metadata link register slice between the md pins and one slice
//
// A two-entry FIFO in two banks that take turns: the pins write the bank
// under the write pointer and the slice reads the one under the read
// pointer. The ready toward the pins comes straight from a flop, so the
// traffic manager sees no path into the slice. Bits 15:0 (reserved) are not stored.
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
  logic [1:0]   count;
  logic         write_bank;
  logic         read_bank;
  logic [191:16] bank_a;
  logic [191:16] bank_b;

  logic         in_fire;
  logic         out_fire;
  logic [1:0]   count_next;

  assign in_fire = in_valid & ready_q;
  assign out_fire = out_valid & out_ready;
  assign count_next = count + 2'(in_fire) - 2'(out_fire);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count <= 2'd0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      link <= 1'b0;
    end else begin
      ready_q <= (count_next != 2'd2);
      count <= count_next;
      link <= 1'b1;
      if (in_fire) begin
        write_bank <= ~write_bank;
      end
      if (out_fire) begin
        read_bank <= ~read_bank;
      end
    end
  end

  // Data banks
  // While ready is high the bank under the write pointer is free, so it loads
  // whether the word is valid or not. Its enable then comes from this stage's
  // own flops, and the pins reach the register with no logic in front, which
  // the south-edge links of the ECO revision need for their full-length run.
  always_ff @(posedge clk) begin
    if (ready_q & ~write_bank) begin
      bank_a <= in_data[191:16];
    end
    if (ready_q & write_bank) begin
      bank_b <= in_data[191:16];
    end
  end

  assign in_ready = ready_q;
  assign out_data = {read_bank ? bank_b : bank_a, 16'd0};
  assign out_valid = (count != 2'd0);

endmodule
