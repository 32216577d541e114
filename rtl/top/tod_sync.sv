// Time-of-day capture and crossing into clk_core
//
// Each load on tod_valid is written into a pending register in clk_tod. When
// the crossing is idle the pending time moves to a send register, which then
// holds still while a four-phase handshake (request and acknowledge through
// two-flop synchronizers) carries it to clk_core. Loads that arrive while a
// transfer is under way overwrite the pending time, and their number travels
// with it so that TOD_LOADS still counts each one.
module tod_sync (
  input  logic        clk_tod,
  input  logic        rst_tod_n,
  input  logic        scan_en,
  input  logic [63:0] tod_time,
  input  logic        tod_valid,

  input  logic        clk_core,
  output logic        load,
  output logic [63:0] load_time,
  output logic [2:0]  load_count
);

  logic        request;
  logic        acknowledge;
  logic        request_core;
  logic        acknowledge_tod;
  logic        pending_valid;
  logic [2:0]  pending_count;
  logic [63:0] pending_time;
  logic [2:0]  send_count;
  logic [63:0] send_time;
  logic        send;
  logic        pending_clk;
  logic        send_clk;

  // Handshake, clk_tod side
  assign send = pending_valid & ~request & ~acknowledge_tod;

  always_ff @(posedge clk_tod) begin
    if (!rst_tod_n) begin
      request <= 1'b0;
      pending_valid <= 1'b0;
      pending_count <= '0;
    end else begin
      request <= send | (request & ~acknowledge_tod);
      pending_valid <= tod_valid | (pending_valid & ~send);
      if (send) begin
        pending_count <= {2'd0, tod_valid};
      end else begin
        pending_count <= pending_count + {2'd0, tod_valid};
      end
    end
  end

  // Capture and send registers
  clock_gate u_pending_gate (
    .clk         (clk_tod),
    .enable      (tod_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_send_gate (
    .clk         (clk_tod),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_time <= tod_time;
  end

  always_ff @(posedge send_clk) begin
    send_time <= pending_time;
    send_count <= pending_count;
  end

  sync_2ff u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (clk_tod),
    .async_in (acknowledge),
    .sync_out (acknowledge_tod)
  );

  // Handshake, clk_core side. The acknowledge follows the request with no
  // reset, so a core reset can neither replay an old transfer nor strand the
  // clk_tod side. The timestamp and TOD_LOADS ignore the load pulse while
  // they are in reset.
  always_ff @(posedge clk_core) begin
    acknowledge <= request_core;
  end

  assign load = request_core & ~acknowledge;
  assign load_time = send_time;
  assign load_count = send_count;

endmodule
