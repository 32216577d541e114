// Register bus stage of one channel, with the port's local accesses
//
// Requests pass south one channel per cycle and responses pass north the same
// way. The stage whose port the request names starts a local access: offsets
// 0x00 to 0x0C go to port_regs, which answers in the same cycle, and 0x10 to
// 0x3C to the slice, which answers one cycle later. Only one access is on the
// bus at a time, so the answers are merged into the northbound response with
// an OR.
module reg_bus_stage #(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // From the north
  input  logic        req_valid_in,
  input  logic        req_write_in,
  input  logic [2:0]  req_port_in,
  input  logic [3:0]  req_offset_in,
  input  logic [31:0] req_wdata_in,
  output logic        rsp_valid_out,
  output logic [31:0] rsp_data_out,

  // To the south
  output logic        req_valid_out,
  output logic        req_write_out,
  output logic [2:0]  req_port_out,
  output logic [3:0]  req_offset_out,
  output logic [31:0] req_wdata_out,
  input  logic        rsp_valid_in,
  input  logic [31:0] rsp_data_in,

  // Port registers
  output logic        regs_req,
  input  logic [31:0] regs_rdata,

  // Slice register port
  output logic        slice_req,
  output logic        slice_write,
  output logic [3:0]  slice_addr,
  output logic [31:0] slice_wdata,
  input  logic [31:0] slice_rdata,
  input  logic        slice_ack
);

  logic        hit;
  logic        slice_done;
  logic [31:0] local_data;

  // Request pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_out <= 1'b0;
    end else begin
      req_valid_out <= req_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    req_write_out <= req_write_in;
    req_port_out <= req_port_in;
    req_offset_out <= req_offset_in;
    req_wdata_out <= req_wdata_in;
  end

  // Local access
  assign hit = req_valid_out & (req_port_out == PORT);
  assign regs_req = hit & (req_offset_out[3:2] == 2'd0);
  assign slice_req = hit & (req_offset_out[3:2] != 2'd0);
  assign slice_write = req_write_out;
  assign slice_addr = req_offset_out;
  assign slice_wdata = req_wdata_out;

  // The stage counts the slice's answer itself rather than waiting for
  // slice_ack, so a slice that misses its answer returns zero instead of
  // hanging the bus.
  assign local_data = regs_rdata | (slice_ack ? slice_rdata : 32'd0);

  // Response pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done <= 1'b0;
      rsp_valid_out <= 1'b0;
    end else begin
      slice_done <= slice_req;
      rsp_valid_out <= rsp_valid_in | regs_req | slice_done;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_out <= rsp_data_in | local_data;
  end

endmodule
