// Port counters on the register bus. A write to a counter's first word
// clears it and wins over an event in the same cycle. Reading the low word
// of a 64-bit counter latches its high word into the one shadow register,
// which every high-word read returns.
module slice_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_rx_packet,
  input  logic        count_errored,
  input  logic        count_overflow,
  input  logic        count_inserted,
  input  logic        count_hop_exceeded,
  input  logic        count_unsupported,
  input  logic [6:0]  tx_bytes,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  output logic [31:0] reg_rdata,
  output logic        reg_ack
);

  // Word addresses, offset[5:2]
  localparam logic [3:0] ADDR_RX_PACKETS_LO = 4'h4;
  localparam logic [3:0] ADDR_RX_PACKETS_HI = 4'h5;
  localparam logic [3:0] ADDR_TX_BYTES_LO   = 4'h6;
  localparam logic [3:0] ADDR_TX_BYTES_HI   = 4'h7;
  localparam logic [3:0] ADDR_INSERTED      = 4'h8;
  localparam logic [3:0] ADDR_HOP_EXCEEDED  = 4'h9;
  localparam logic [3:0] ADDR_UNSUPPORTED   = 4'hA;
  localparam logic [3:0] ADDR_ERRORED       = 4'hB;
  localparam logic [3:0] ADDR_OVERFLOW      = 4'hC;

  logic [63:0] rx_packets;
  logic [63:0] tx_byte_count;
  logic [31:0] inserted;
  logic [31:0] hop_exceeded;
  logic [31:0] unsupported;
  logic [31:0] errored;
  logic [31:0] overflow;
  logic [31:0] high_shadow;

  logic        write;
  logic        read;

  assign write = reg_req & reg_write;
  assign read  = reg_req & ~reg_write;

  function automatic logic clear(input logic write_now, input logic [3:0] addr, input logic [3:0] target);
    return write_now && addr == target;
  endfunction

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_packets    <= 64'd0;
      tx_byte_count <= 64'd0;
      inserted      <= 32'd0;
      hop_exceeded  <= 32'd0;
      unsupported   <= 32'd0;
      errored       <= 32'd0;
      overflow      <= 32'd0;
    end else begin
      if (clear(write, reg_addr, ADDR_RX_PACKETS_LO)) begin
        rx_packets <= 64'd0;
      end else if (count_rx_packet) begin
        rx_packets <= rx_packets + 64'd1;
      end

      if (clear(write, reg_addr, ADDR_TX_BYTES_LO)) begin
        tx_byte_count <= 64'd0;
      end else begin
        tx_byte_count <= tx_byte_count + {57'd0, tx_bytes};
      end

      if (clear(write, reg_addr, ADDR_INSERTED)) begin
        inserted <= 32'd0;
      end else if (count_inserted) begin
        inserted <= inserted + 32'd1;
      end

      if (clear(write, reg_addr, ADDR_HOP_EXCEEDED)) begin
        hop_exceeded <= 32'd0;
      end else if (count_hop_exceeded) begin
        hop_exceeded <= hop_exceeded + 32'd1;
      end

      if (clear(write, reg_addr, ADDR_UNSUPPORTED)) begin
        unsupported <= 32'd0;
      end else if (count_unsupported) begin
        unsupported <= unsupported + 32'd1;
      end

      if (clear(write, reg_addr, ADDR_ERRORED)) begin
        errored <= 32'd0;
      end else if (count_errored) begin
        errored <= errored + 32'd1;
      end

      if (clear(write, reg_addr, ADDR_OVERFLOW)) begin
        overflow <= 32'd0;
      end else if (count_overflow) begin
        overflow <= overflow + 32'd1;
      end
    end
  end

  // Read port, answered one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack     <= 1'b0;
      reg_rdata   <= 32'd0;
      high_shadow <= 32'd0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= 32'd0;
      if (read) begin
        case (reg_addr)
          ADDR_RX_PACKETS_LO: begin
            reg_rdata   <= rx_packets[31:0];
            high_shadow <= rx_packets[63:32];
          end
          ADDR_TX_BYTES_LO: begin
            reg_rdata   <= tx_byte_count[31:0];
            high_shadow <= tx_byte_count[63:32];
          end
          ADDR_RX_PACKETS_HI: reg_rdata <= high_shadow;
          ADDR_TX_BYTES_HI:   reg_rdata <= high_shadow;
          ADDR_INSERTED:      reg_rdata <= inserted;
          ADDR_HOP_EXCEEDED:  reg_rdata <= hop_exceeded;
          ADDR_UNSUPPORTED:   reg_rdata <= unsupported;
          ADDR_ERRORED:       reg_rdata <= errored;
          ADDR_OVERFLOW:      reg_rdata <= overflow;
          default:            reg_rdata <= 32'd0;
        endcase
      end
    end
  end

endmodule
