// Timestamp and global configuration spine to the slices
//
// The timestamp and the global configuration leave the north channel once
// and are registered again in channel 5 for slices 4 to 7 and in channel 2
// for slices 0 to 3. Both branches have one stage, so every slice sees the
// same timestamp in the same cycle.
module ts_spine (
  input  logic        clk,

  input  logic [63:0] time_ns,
  input  logic [31:0] node_id,
  input  logic [15:0] udp_port,

  output logic [63:0] north_time_ns,
  output logic [31:0] north_node_id,
  output logic [15:0] north_udp_port,

  output logic [63:0] south_time_ns,
  output logic [31:0] south_node_id,
  output logic [15:0] south_udp_port
);

  // Channel 5
  always_ff @(posedge clk) begin
    north_time_ns <= time_ns;
    north_node_id <= node_id;
    north_udp_port <= udp_port;
  end

  // Channel 2
  always_ff @(posedge clk) begin
    south_time_ns <= time_ns;
    south_node_id <= node_id;
    south_udp_port <= udp_port;
  end

endmodule
