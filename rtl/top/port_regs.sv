// Per-port configuration registers (PORT_CTRL, PORT_ID_L1, PORT_ID_L2, TX_UTIL)
module port_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        write,
  input  logic [1:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic [31:0] tx_util,
  output logic        insert_enable,
  output logic [15:0] port_id_l1,
  output logic [31:0] port_id_l2
);

  localparam logic [1:0] PORT_CTRL = 2'd0;
  localparam logic [1:0] PORT_ID_L1 = 2'd1;
  localparam logic [1:0] PORT_ID_L2 = 2'd2;
  localparam logic [1:0] TX_UTIL = 2'd3;

  logic [31:0] read_value;

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_enable <= 1'b0;
      port_id_l1 <= '0;
      port_id_l2 <= '0;
    end else if (req && write) begin
      case (addr)
        PORT_CTRL: insert_enable <= wdata[0];
        PORT_ID_L1: port_id_l1 <= wdata[15:0];
        PORT_ID_L2: port_id_l2 <= wdata;
        default: ;
      endcase
    end
  end

  // Reads
  always_comb begin
    case (addr)
      PORT_CTRL: read_value = {31'd0, insert_enable};
      PORT_ID_L1: read_value = {16'd0, port_id_l1};
      PORT_ID_L2: read_value = port_id_l2;
      TX_UTIL: read_value = tx_util;
      default: read_value = '0;
    endcase
  end

  // Read data is zero except during a read, so the register bus can merge
  // answers with an OR.
  assign rdata = (req && !write) ? read_value : 32'd0;

endmodule
