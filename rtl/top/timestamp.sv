// Block timestamp: 64-bit nanoseconds with a 24-bit fraction
module timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] increment,
  input  logic        load,
  input  logic [63:0] load_time,
  output logic [63:0] time_ns
);

  logic [87:0] count;
  logic [87:0] count_next;
  logic [87:0] load_next;

  // A load writes the loaded time plus one increment, for the spine's cycle on
  // the way to the slices. The first value that the slices see is therefore
  // the loaded time plus one increment, never the loaded time itself. The
  // load has its own adder to keep the multiplexer out of the counter loop.
  assign count_next = count + {56'd0, increment};
  assign load_next = {load_time + {56'd0, increment[31:24]}, increment[23:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= load_next;
    end else begin
      count <= count_next;
    end
  end

  assign time_ns = count[87:24];

endmodule
