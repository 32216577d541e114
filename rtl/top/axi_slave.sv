// AXI4-Lite slave on clk_axi and register bus master on clk_core
//
// The AXI side takes one access at a time (a write once both AW and W are
// in, ahead of a waiting read) and raises a request level. The core side
// starts the access on the register bus, holds the answer and raises an
// acknowledge; the AXI side answers the master and drops the request, and
// the core side then drops the acknowledge. The crossing is synchronous,
// since clk_axi is clk_core gated on alternate edges.
module axi_slave (
  input  logic        clk_axi,
  input  logic        rst_axi_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // AXI4-Lite
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // Register bus
  output logic        global_valid,
  output logic        port_valid,
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  // clk_axi side
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [15:2] read_addr;
  logic        request;
  logic        request_write;
  logic        bvalid_q;
  logic        slverr_b;
  logic        rvalid_q;
  logic        slverr_r;
  logic [31:0] rdata_q;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_ready;
  logic        read_ready;
  logic        issue;
  logic        done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  // clk_core side
  logic        axi_running;
  logic        request_seen;
  logic        busy;
  logic        acknowledge;
  logic        slverr;
  logic [31:0] answer;
  logic        accept;
  logic        is_port;

  // Handshakes
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  // Next access, write first
  assign write_ready = aw_held & w_held;
  assign read_ready = ar_held & ~aw_held & ~w_held;
  assign issue = ~request & ~busy & ~bvalid_q & ~rvalid_q & (write_ready | read_ready);
  assign done = request & acknowledge;

  assign aw_held_next = aw_fire | (aw_held & ~(done & request_write));
  assign w_held_next = w_fire | (w_held & ~(done & request_write));
  assign ar_held_next = ar_fire | (ar_held & ~(done & ~request_write));

  // Address and data holding
  always_ff @(posedge clk_axi) begin
    if (aw_fire) begin
      write_addr <= axi_awaddr[15:2];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (w_fire) begin
      write_data <= axi_wdata;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_fire) begin
      read_addr <= axi_araddr[15:2];
    end
  end

  // Channel state
  always_ff @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      bvalid_q <= 1'b0;
      slverr_b <= 1'b0;
      rvalid_q <= 1'b0;
      slverr_r <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready_q <= ~aw_held_next;
      wready_q <= ~w_held_next;
      arready_q <= ~ar_held_next;

      if (issue) begin
        request <= 1'b1;
        request_write <= write_ready;
      end else if (done) begin
        request <= 1'b0;
      end

      if (done && request_write) begin
        bvalid_q <= 1'b1;
        slverr_b <= slverr;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end

      if (done && !request_write) begin
        rvalid_q <= 1'b1;
        slverr_r <= slverr;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (done && !request_write) begin
      rdata_q <= slverr ? 32'd0 : answer;
    end
  end

  // Ready outputs are also gated by the synchronized reset, which drops them
  // at once rather than at the next clk_axi edge.
  assign axi_awready = awready_q & rst_axi_n;
  assign axi_wready = wready_q & rst_axi_n;
  assign axi_arready = arready_q & rst_axi_n;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = {slverr_b, 1'b0};
  assign axi_rvalid = rvalid_q;
  assign axi_rresp = {slverr_r, 1'b0};
  assign axi_rdata = rdata_q;

  // Request toward the register bus
  assign bus_write = request_write;
  assign bus_addr = request_write ? write_addr : read_addr;
  assign bus_wdata = write_data;
  assign is_port = (bus_addr[15:10] == 6'd0) & (bus_addr[9] ^ bus_addr[8]);

  // The AXI reset, brought into clk_core, masks the request. This keeps the
  // unreset AXI flops out of the core while clk_axi is stopped at power-up,
  // and its synchronizer stops the asynchronous assertion from reaching the
  // bus master flops in different cycles.
  sync_2ff u_axi_reset_sync (
    .clk      (clk_core),
    .async_in (rst_axi_n),
    .sync_out (axi_running)
  );

  assign request_seen = request & axi_running;
  assign accept = request_seen & ~busy;

  // Bus master. During a core reset the acknowledge follows the request with
  // SLVERR set, so an access whose request or answer the reset cleared ends
  // with an error once clk_axi runs again instead of waiting forever.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= request_seen;
      acknowledge <= request_seen;
      slverr <= 1'b1;
      global_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      busy <= accept | (busy & ~(acknowledge & ~request_seen));
      acknowledge <= rsp_valid | (acknowledge & request_seen);
      if (rsp_valid) begin
        slverr <= 1'b0;
      end
      global_valid <= accept & ~is_port;
      port_valid <= accept & is_port;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rsp_valid) begin
      answer <= rsp_data;
    end
  end

endmodule
