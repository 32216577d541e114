// Transmit utilization of one port: bytes sent per window of 4096 core cycles
module util_meter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [6:0]  tx_bytes,
  output logic [31:0] tx_util
);

  logic [11:0] cycle_count;
  logic [18:0] byte_count;
  logic [18:0] window_bytes;
  logic [18:0] byte_sum;

  assign byte_sum = byte_count + 19'(tx_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      byte_count <= '0;
      window_bytes <= '0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
      if (&cycle_count) begin
        byte_count <= '0;
        window_bytes <= byte_sum;
      end else begin
        byte_count <= byte_sum;
      end
    end
  end

  assign tx_util = {13'd0, window_bytes};

endmodule
