// Metadata register at the north pins and the queue behind it. The pin
// register and the queue together hold at most 4 words, and md_ready is
// registered from the count that the next cycle will see. The reserved
// low 16 bits of a word are not kept.
module md_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] md_data,
  input  logic         md_valid,
  output logic         md_ready,

  output logic         head_valid,
  output logic [175:0] head_data,
  input  logic         head_ready
);

  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  logic                  pin_valid;
  logic [175:0]          pin_data;
  logic [175:0]          entry [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  pin_valid_next;
  logic                  take;
  logic                  pop;
  logic                  move;

  assign take = md_valid & md_ready;
  assign pop  = head_valid & head_ready;
  assign move = pin_valid & ((count != COUNT_BITS'(QUEUE_DEPTH)) | pop);

  assign head_valid = count != '0;
  assign head_data  = entry[0];

  // Pin register
  always_ff @(posedge clk) begin
    if (take) begin
      pin_data <= md_data[191:16];
    end
  end

  assign pin_valid_next = take | (pin_valid & ~move);
  assign count_next     = count + COUNT_BITS'(move) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      count     <= '0;
      md_ready  <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      count     <= count_next;
      md_ready  <= (count_next + COUNT_BITS'(pin_valid_next)) < COUNT_BITS'(DEPTH);
    end
  end

  // Queue, head at entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (move && count - COUNT_BITS'(pop) == COUNT_BITS'(i)) begin
        entry[i] <= pin_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        entry[i] <= entry[i < QUEUE_DEPTH - 1 ? i + 1 : i];
      end
    end
  end

endmodule
