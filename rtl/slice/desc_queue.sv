// Descriptor queue of the parser. A packet that gets a record or the E flag
// takes an entry, while every other packet is only counted, as the number
// of them ahead of each entry and behind the last one. When the entries are
// full, such a packet is counted like the others and passes unchanged,
// which keeps every later context in ring order.
module desc_queue
  import int_slice_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic      clk,
  input  logic      rst_n,

  input  logic      push_valid,
  input  logic      push_int,
  input  pkt_desc_t push_desc,

  output logic      pop_valid,
  output logic      pop_int,
  output pkt_desc_t pop_desc,
  input  logic      pop_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  pkt_desc_t             entry_desc [DEPTH];
  logic [6:0]            entry_gap  [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [6:0]            tail_gap;

  logic                  head_is_gap;
  logic                  pop_gap;
  logic                  pop_entry;
  logic                  push_entry;
  logic                  push_gap;
  logic [6:0]            tail_after_pop;
  logic [COUNT_BITS-1:0] write_index;

  // Queue head
  assign head_is_gap = (count == '0) || (entry_gap[0] != 7'd0);
  assign pop_valid   = (count != '0) || (tail_gap != 7'd0);
  assign pop_int     = ~head_is_gap;
  assign pop_desc    = entry_desc[0];

  assign pop_gap   = pop_valid & pop_ready & head_is_gap;
  assign pop_entry = pop_valid & pop_ready & ~head_is_gap;

  // Push side
  assign push_entry     = push_valid & push_int & (count != COUNT_BITS'(DEPTH));
  assign push_gap       = push_valid & ~push_entry;
  assign tail_after_pop = (pop_gap && count == '0) ? tail_gap - 7'd1 : tail_gap;
  assign write_index    = count - COUNT_BITS'(pop_entry);

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      tail_gap <= 7'd0;
    end else begin
      count <= count + COUNT_BITS'(push_entry) - COUNT_BITS'(pop_entry);
      if (push_entry) begin
        tail_gap <= 7'd0;
      end else begin
        tail_gap <= tail_after_pop + 7'(push_gap);
      end
    end
  end

  // Entries, shifted toward the head on a pop
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_entry && write_index == COUNT_BITS'(i)) begin
        entry_desc[i] <= push_desc;
        entry_gap[i]  <= tail_after_pop;
      end else if (pop_entry) begin
        if (i < DEPTH - 1) begin
          entry_desc[i] <= entry_desc[i < DEPTH - 1 ? i + 1 : i];
          entry_gap[i]  <= entry_gap[i < DEPTH - 1 ? i + 1 : i];
        end
      end else if (pop_gap && i == 0 && count != '0) begin
        entry_gap[0] <= entry_gap[0] - 7'd1;
      end
    end
  end

endmodule
