// Global registers in clk_core, and the answer for unmapped addresses
module global_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,

  input  logic [63:0] time_ns,
  input  logic        tod_load,
  input  logic [2:0]  tod_load_count,

  output logic [31:0] node_id,
  output logic [15:0] udp_port,
  output logic [31:0] ts_increment
);

  localparam logic [31:0] BLOCK_ID_VALUE = 32'h494E_5401;
  localparam logic [31:0] TS_INCREMENT_RESET = 32'h00F0_F0F1;

  localparam logic [2:0] BLOCK_ID = 3'd0;
  localparam logic [2:0] NODE_ID = 3'd1;
  localparam logic [2:0] INT_UDP_PORT = 3'd2;
  localparam logic [2:0] TS_INCREMENT = 3'd3;
  localparam logic [2:0] TS_LO = 3'd4;
  localparam logic [2:0] TS_HI = 3'd5;
  localparam logic [2:0] TOD_LOADS = 3'd6;

  logic        mapped;
  logic [2:0]  index;
  logic        write_hit;
  logic        read_hit;
  logic [31:0] ts_high;
  logic [31:0] tod_loads;
  logic [31:0] read_value;

  // Decode, 0x0000 to 0x001B
  assign mapped = (req_addr[15:5] == 11'd0) & (req_addr[4:2] != 3'd7);
  assign index = req_addr[4:2];
  assign write_hit = req_valid & req_write & mapped;
  assign read_hit = req_valid & ~req_write & mapped;

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
      udp_port <= '0;
      ts_increment <= TS_INCREMENT_RESET;
    end else if (write_hit) begin
      case (index)
        NODE_ID: node_id <= req_wdata;
        INT_UDP_PORT: udp_port <= req_wdata[15:0];
        TS_INCREMENT: ts_increment <= req_wdata;
        default: ;
      endcase
    end
  end

  // TS_HI shadow, taken with every TS_LO read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_high <= '0;
    end else if (read_hit && index == TS_LO) begin
      ts_high <= time_ns[63:32];
    end
  end

  // Load counter, a write clears it and wins over a load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_loads <= '0;
    end else if (write_hit && index == TOD_LOADS) begin
      tod_loads <= '0;
    end else if (tod_load) begin
      tod_loads <= tod_loads + {29'd0, tod_load_count};
    end
  end

  // Reads
  always_comb begin
    case (index)
      BLOCK_ID: read_value = BLOCK_ID_VALUE;
      NODE_ID: read_value = node_id;
      INT_UDP_PORT: read_value = {16'd0, udp_port};
      TS_INCREMENT: read_value = ts_increment;
      TS_LO: read_value = time_ns[31:0];
      TS_HI: read_value = ts_high;
      TOD_LOADS: read_value = tod_loads;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_hit) begin
      rsp_data <= read_value;
    end else begin
      rsp_data <= '0;
    end
  end

endmodule
