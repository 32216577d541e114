// Descriptor queue of the parser. A packet that gets a record or the E flag
// takes an entry, while every other packet is only counted, as the number
// of them ahead of each entry and behind the last one. The oldest entry sits
// in a head register that the record builder reads directly, and the others
// wait in a small ring behind it. The credit return keeps the queue from ever
// being written while full.
module desc_queue
  import int_slice_pkg::*;
#(
  parameter int DEPTH = HEADER_DEPTH
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         push_valid,
  input  logic                         push_int,
  input  pkt_desc_t                    push_desc,

  output logic                         pop_valid,
  output logic                         pop_int,
  output pkt_desc_t                    pop_desc,
  input  logic                         pop_ready,

  output logic [$clog2(DEPTH+1)-1:0]   entries
);

  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int RING_ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING_ENTRIES);

  pkt_desc_t               head_desc;
  logic [6:0]              head_gap;
  pkt_desc_t               ring_desc [RING_ENTRIES];
  logic [6:0]              ring_gap  [RING_ENTRIES];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [6:0]              tail_gap;

  logic                    head_is_gap;
  logic                    pop_gap;
  logic                    pop_entry;
  logic                    push_entry;
  logic                    push_gap;
  logic                    head_free;
  logic                    refill;
  logic [6:0]              tail_after_pop;
  pkt_desc_t               oldest_desc;
  logic [6:0]              oldest_gap;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RING_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign entries = count;

  // Queue head
  assign head_is_gap = (count == '0) || (head_gap != 7'd0);
  assign pop_valid   = (count != '0) || (tail_gap != 7'd0);
  assign pop_int     = ~head_is_gap;
  assign pop_desc    = head_desc;

  assign pop_gap   = pop_valid & pop_ready & head_is_gap;
  assign pop_entry = pop_valid & pop_ready & ~head_is_gap;

  // Push side. A new entry goes to the head when the queue is empty or
  // empties in this cycle, else into the ring.
  assign push_entry     = push_valid & push_int;
  assign push_gap       = push_valid & ~push_int;
  assign tail_after_pop = (pop_gap && count == '0) ? tail_gap - 7'd1 : tail_gap;
  assign head_free      = (count == '0) || (count == COUNT_BITS'(1) && pop_entry);
  assign refill         = pop_entry && count > COUNT_BITS'(1);

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      tail_gap      <= 7'd0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push_entry) - COUNT_BITS'(pop_entry);
      if (push_entry) begin
        tail_gap <= 7'd0;
      end else begin
        tail_gap <= tail_after_pop + 7'(push_gap);
      end
      if (push_entry && !head_free) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (refill) begin
        read_pointer <= next_pointer(read_pointer);
      end
    end
  end

  // Overflow check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && count == COUNT_BITS'(DEPTH)))
        else $error("descriptor queue written while full");
    end
  end

  // Oldest ring entry. The loop reads entry 0 for the pointer value that is
  // never used, where an indexed read would give an unknown that the
  // equivalence check takes as a free value.
  always_comb begin
    oldest_desc = ring_desc[0];
    oldest_gap  = ring_gap[0];
    for (int i = 1; i < RING_ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        oldest_desc = ring_desc[i];
        oldest_gap  = ring_gap[i];
      end
    end
  end

  // Entries are written on every parse whatever its class, which keeps the
  // class off their enables. A slot that did not take an entry stays unused.
  always_ff @(posedge clk) begin
    if (push_valid && head_free) begin
      head_desc <= push_desc;
      head_gap  <= tail_after_pop;
    end else if (refill) begin
      head_desc <= oldest_desc;
      head_gap  <= oldest_gap;
    end else if (pop_gap && count != '0) begin
      head_gap <= head_gap - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      ring_desc[write_pointer] <= push_desc;
      ring_gap[write_pointer]  <= tail_after_pop;
    end
  end

endmodule
