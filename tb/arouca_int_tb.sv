// Self-checking top-level testbench of Arouca-INT
`timescale 1ns/1ps

module arouca_int_tb;
  import arouca_int_tb_pkg::*;

  localparam bit [31:0] BLOCK_ID_VALUE = 32'h494E5401;
  localparam bit [31:0] TS_INCREMENT_RESET = 32'h00F0F0F1;
  localparam int UTIL_WINDOW = 4096;

  // register map
  localparam bit [15:0] REG_BLOCK_ID = 16'h0000;
  localparam bit [15:0] REG_NODE_ID = 16'h0004;
  localparam bit [15:0] REG_INT_UDP_PORT = 16'h0008;
  localparam bit [15:0] REG_TS_INCREMENT = 16'h000C;
  localparam bit [15:0] REG_TS_LO = 16'h0010;
  localparam bit [15:0] REG_TS_HI = 16'h0014;
  localparam bit [15:0] REG_TOD_LOADS = 16'h0018;
  localparam bit [15:0] PORT_CTRL = 16'h00;
  localparam bit [15:0] PORT_ID_L1 = 16'h04;
  localparam bit [15:0] PORT_ID_L2 = 16'h08;
  localparam bit [15:0] TX_UTIL = 16'h0C;
  localparam bit [15:0] RX_PACKETS = 16'h10;
  localparam bit [15:0] TX_BYTES = 16'h18;
  localparam bit [15:0] INSERTED = 16'h20;
  localparam bit [15:0] HOP_EXCEEDED = 16'h24;
  localparam bit [15:0] UNSUPPORTED = 16'h28;
  localparam bit [15:0] ERRORED = 16'h2C;
  localparam bit [15:0] OVERFLOW = 16'h30;

  function automatic bit [15:0] port_reg(int port, bit [15:0] offset);
    return 16'h0100 + 16'(port) * 16'h40 + offset;
  endfunction

  // clocks and resets
  real  period_ns;
  logic clk_core = 0;
  logic clk_tod = 0;
  logic rst_core_n = 0;
  logic rst_axi_n = 0;
  logic rst_tod_n = 0;
  wire  axi_aclk;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1;
      #(period_ns - high_ns) clk_core = 0;
    end
  end

  // clk_tod starts at an unrelated phase so its edges sweep across clk_core
  initial begin
    #(1.2347);
    forever #(3.2) clk_tod = ~clk_tod;
  end

  // packet ports
  logic [511:0] in_data [8];
  logic         in_valid [8];
  logic         in_sop [8];
  logic         in_eop [8];
  logic [5:0]   in_empty [8];
  logic         in_error [8];
  wire          in_credit [8];
  wire          in_link [8];
  logic [191:0] md_data [8];
  logic         md_valid [8];
  wire          md_ready [8];
  wire          md_link [8];
  wire  [511:0] out_data [8];
  wire          out_valid [8];
  logic         out_ready [8];
  wire          out_sop [8];
  wire  [1:0]   out_segment [8];
  wire          out_eop [8];
  wire  [5:0]   out_eop_byte [8];
  wire          out_error [8];
  wire          out_link [8];

  // AXI4-Lite, time of day, scan
  logic [15:0] axi_awaddr = 0;
  logic        axi_awvalid = 0;
  wire         axi_awready;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_wvalid = 0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 0;
  logic [15:0] axi_araddr = 0;
  logic        axi_arvalid = 0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 0;
  logic [63:0] tod_time = 0;
  logic        tod_valid = 0;
  logic        scan_en = 0;
  logic [12:0] scan_in = 0;
  wire  [12:0] scan_out;

  initial begin
    for (int p = 0; p < 8; p++) begin
      in_data[p] = '0;
      in_valid[p] = 0;
      in_sop[p] = 0;
      in_eop[p] = 0;
      in_empty[p] = 0;
      in_error[p] = 0;
      md_data[p] = '0;
      md_valid[p] = 0;
      out_ready[p] = 1;
    end
  end

  arouca_int dut (
    .clk_core              (clk_core),
    .clk_tod               (clk_tod),
    .rst_core_n            (rst_core_n),
    .rst_axi_n             (rst_axi_n),
    .rst_tod_n             (rst_tod_n),
    .pkt_in0_data          (in_data[0]),
    .pkt_in0_valid         (in_valid[0]),
    .pkt_in0_sop           (in_sop[0]),
    .pkt_in0_eop           (in_eop[0]),
    .pkt_in0_empty         (in_empty[0]),
    .pkt_in0_error         (in_error[0]),
    .pkt_in0_credit        (in_credit[0]),
    .pkt_in0_link          (in_link[0]),
    .md0_data              (md_data[0]),
    .md0_valid             (md_valid[0]),
    .md0_ready             (md_ready[0]),
    .md0_link              (md_link[0]),
    .pkt_out0_data         (out_data[0]),
    .pkt_out0_valid        (out_valid[0]),
    .pkt_out0_ready        (out_ready[0]),
    .pkt_out0_sop          (out_sop[0]),
    .pkt_out0_sop_segment  (out_segment[0]),
    .pkt_out0_eop          (out_eop[0]),
    .pkt_out0_eop_byte     (out_eop_byte[0]),
    .pkt_out0_error        (out_error[0]),
    .pkt_out0_link         (out_link[0]),
    .pkt_in1_data          (in_data[1]),
    .pkt_in1_valid         (in_valid[1]),
    .pkt_in1_sop           (in_sop[1]),
    .pkt_in1_eop           (in_eop[1]),
    .pkt_in1_empty         (in_empty[1]),
    .pkt_in1_error         (in_error[1]),
    .pkt_in1_credit        (in_credit[1]),
    .pkt_in1_link          (in_link[1]),
    .md1_data              (md_data[1]),
    .md1_valid             (md_valid[1]),
    .md1_ready             (md_ready[1]),
    .md1_link              (md_link[1]),
    .pkt_out1_data         (out_data[1]),
    .pkt_out1_valid        (out_valid[1]),
    .pkt_out1_ready        (out_ready[1]),
    .pkt_out1_sop          (out_sop[1]),
    .pkt_out1_sop_segment  (out_segment[1]),
    .pkt_out1_eop          (out_eop[1]),
    .pkt_out1_eop_byte     (out_eop_byte[1]),
    .pkt_out1_error        (out_error[1]),
    .pkt_out1_link         (out_link[1]),
    .pkt_in2_data          (in_data[2]),
    .pkt_in2_valid         (in_valid[2]),
    .pkt_in2_sop           (in_sop[2]),
    .pkt_in2_eop           (in_eop[2]),
    .pkt_in2_empty         (in_empty[2]),
    .pkt_in2_error         (in_error[2]),
    .pkt_in2_credit        (in_credit[2]),
    .pkt_in2_link          (in_link[2]),
    .md2_data              (md_data[2]),
    .md2_valid             (md_valid[2]),
    .md2_ready             (md_ready[2]),
    .md2_link              (md_link[2]),
    .pkt_out2_data         (out_data[2]),
    .pkt_out2_valid        (out_valid[2]),
    .pkt_out2_ready        (out_ready[2]),
    .pkt_out2_sop          (out_sop[2]),
    .pkt_out2_sop_segment  (out_segment[2]),
    .pkt_out2_eop          (out_eop[2]),
    .pkt_out2_eop_byte     (out_eop_byte[2]),
    .pkt_out2_error        (out_error[2]),
    .pkt_out2_link         (out_link[2]),
    .pkt_in3_data          (in_data[3]),
    .pkt_in3_valid         (in_valid[3]),
    .pkt_in3_sop           (in_sop[3]),
    .pkt_in3_eop           (in_eop[3]),
    .pkt_in3_empty         (in_empty[3]),
    .pkt_in3_error         (in_error[3]),
    .pkt_in3_credit        (in_credit[3]),
    .pkt_in3_link          (in_link[3]),
    .md3_data              (md_data[3]),
    .md3_valid             (md_valid[3]),
    .md3_ready             (md_ready[3]),
    .md3_link              (md_link[3]),
    .pkt_out3_data         (out_data[3]),
    .pkt_out3_valid        (out_valid[3]),
    .pkt_out3_ready        (out_ready[3]),
    .pkt_out3_sop          (out_sop[3]),
    .pkt_out3_sop_segment  (out_segment[3]),
    .pkt_out3_eop          (out_eop[3]),
    .pkt_out3_eop_byte     (out_eop_byte[3]),
    .pkt_out3_error        (out_error[3]),
    .pkt_out3_link         (out_link[3]),
    .pkt_in4_data          (in_data[4]),
    .pkt_in4_valid         (in_valid[4]),
    .pkt_in4_sop           (in_sop[4]),
    .pkt_in4_eop           (in_eop[4]),
    .pkt_in4_empty         (in_empty[4]),
    .pkt_in4_error         (in_error[4]),
    .pkt_in4_credit        (in_credit[4]),
    .pkt_in4_link          (in_link[4]),
    .md4_data              (md_data[4]),
    .md4_valid             (md_valid[4]),
    .md4_ready             (md_ready[4]),
    .md4_link              (md_link[4]),
    .pkt_out4_data         (out_data[4]),
    .pkt_out4_valid        (out_valid[4]),
    .pkt_out4_ready        (out_ready[4]),
    .pkt_out4_sop          (out_sop[4]),
    .pkt_out4_sop_segment  (out_segment[4]),
    .pkt_out4_eop          (out_eop[4]),
    .pkt_out4_eop_byte     (out_eop_byte[4]),
    .pkt_out4_error        (out_error[4]),
    .pkt_out4_link         (out_link[4]),
    .pkt_in5_data          (in_data[5]),
    .pkt_in5_valid         (in_valid[5]),
    .pkt_in5_sop           (in_sop[5]),
    .pkt_in5_eop           (in_eop[5]),
    .pkt_in5_empty         (in_empty[5]),
    .pkt_in5_error         (in_error[5]),
    .pkt_in5_credit        (in_credit[5]),
    .pkt_in5_link          (in_link[5]),
    .md5_data              (md_data[5]),
    .md5_valid             (md_valid[5]),
    .md5_ready             (md_ready[5]),
    .md5_link              (md_link[5]),
    .pkt_out5_data         (out_data[5]),
    .pkt_out5_valid        (out_valid[5]),
    .pkt_out5_ready        (out_ready[5]),
    .pkt_out5_sop          (out_sop[5]),
    .pkt_out5_sop_segment  (out_segment[5]),
    .pkt_out5_eop          (out_eop[5]),
    .pkt_out5_eop_byte     (out_eop_byte[5]),
    .pkt_out5_error        (out_error[5]),
    .pkt_out5_link         (out_link[5]),
    .pkt_in6_data          (in_data[6]),
    .pkt_in6_valid         (in_valid[6]),
    .pkt_in6_sop           (in_sop[6]),
    .pkt_in6_eop           (in_eop[6]),
    .pkt_in6_empty         (in_empty[6]),
    .pkt_in6_error         (in_error[6]),
    .pkt_in6_credit        (in_credit[6]),
    .pkt_in6_link          (in_link[6]),
    .md6_data              (md_data[6]),
    .md6_valid             (md_valid[6]),
    .md6_ready             (md_ready[6]),
    .md6_link              (md_link[6]),
    .pkt_out6_data         (out_data[6]),
    .pkt_out6_valid        (out_valid[6]),
    .pkt_out6_ready        (out_ready[6]),
    .pkt_out6_sop          (out_sop[6]),
    .pkt_out6_sop_segment  (out_segment[6]),
    .pkt_out6_eop          (out_eop[6]),
    .pkt_out6_eop_byte     (out_eop_byte[6]),
    .pkt_out6_error        (out_error[6]),
    .pkt_out6_link         (out_link[6]),
    .pkt_in7_data          (in_data[7]),
    .pkt_in7_valid         (in_valid[7]),
    .pkt_in7_sop           (in_sop[7]),
    .pkt_in7_eop           (in_eop[7]),
    .pkt_in7_empty         (in_empty[7]),
    .pkt_in7_error         (in_error[7]),
    .pkt_in7_credit        (in_credit[7]),
    .pkt_in7_link          (in_link[7]),
    .md7_data              (md_data[7]),
    .md7_valid             (md_valid[7]),
    .md7_ready             (md_ready[7]),
    .md7_link              (md_link[7]),
    .pkt_out7_data         (out_data[7]),
    .pkt_out7_valid        (out_valid[7]),
    .pkt_out7_ready        (out_ready[7]),
    .pkt_out7_sop          (out_sop[7]),
    .pkt_out7_sop_segment  (out_segment[7]),
    .pkt_out7_eop          (out_eop[7]),
    .pkt_out7_eop_byte     (out_eop_byte[7]),
    .pkt_out7_error        (out_error[7]),
    .pkt_out7_link         (out_link[7]),
    .axi_aclk              (axi_aclk),
    .axi_awaddr            (axi_awaddr),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_araddr            (axi_araddr),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .tod_time              (tod_time),
    .tod_valid             (tod_valid),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // run state
  string  test;
  int     seed;
  int     errors;
  longint cycle;
  bit     judge;

  int     max_print;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_print)
      $display("ERROR %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // configuration as the bench believes the block holds it
  tb_config config_now;

  // per-port traffic
  tb_packet plan [8][$];
  tb_packet expected_packets [8][$];
  int     send_index [8];
  int     beat_index [8];
  int     md_index [8];
  int     credits [8];
  int     credit_delay [8];
  longint late_credits [8][$];
  longint overflow_release [8];
  bit     link_seen [8];
  int     link_falls [8];
  int     link_rises [8];
  longint link_rise_cycle [8];
  bit     hold_beats [8];
  bit     hold_md [8];
  bit     md_over_reset [8];
  longint md_taken_cycle [8];
  longint beat_taken_cycle [8];
  int     words_at_fall [8];
  int     beats_at_fall [8];
  int     beat_budget [8];
  int     beats_sent [8];
  bit     garbage [8];
  int     idle_percent [8];
  int     stall_percent [8];
  bit     mac_stop [8];
  int     idle_cycles [8];
  int     packet_limit [8];
  int     md_limit [8];

  // output monitor
  byte unsigned current [8][$];
  bit     in_packet [8];
  bit     pending [8];
  logic [511:0] pending_data [8];
  logic [10:0]  pending_side [8];
  longint offer_cycle [8];
  longint start_cycle [8];
  int     start_segment [8];
  bit [63:0] last_egress [8];
  tb_packet previous_done [8];
  int     segment_seen [8][4];
  longint tx_prefix [8][$];

  // bench's own counters
  longint count_rx [8];
  longint count_tx_bytes [8];
  longint count_inserted [8];
  longint count_hop [8];
  longint count_unsupported [8];
  longint count_errored [8];
  longint count_overflow [8];
  int     count_checked [8];

  // results
  int     deepest_backlog;
  int     metadata_lead;
  int     util_checked;
  int     util_nonzero;
  int     worst_latency;
  int     latency_samples;
  longint group_eop [8][16][$];

  task automatic finish_run();
    int packets;
    packets = 0;
    for (int p = 0; p < 8; p++)
      packets += count_checked[p];
    $display("%0d packets checked, at most %0d ahead of a packet in its slice, metadata at most %0d packets ahead",
             packets, deepest_backlog, metadata_lead);
    $display("%0d TX_UTIL words (%0d not zero), %0d cycles", util_checked, util_nonzero, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%s: %0d errors", test, errors);
    end
    $finish;
  endtask

  // timestamp model: value at an anchor cycle, step per cycle, tolerance
  real    ts_anchor_ns;
  longint ts_anchor_cycle;
  real    ts_step_ns;
  real    ts_tolerance_ns;
  real    ts_wait_ns = 0;
  bit     ts_known;

  function automatic real ts_at(longint at_cycle);
    return ts_anchor_ns + real'(at_cycle - ts_anchor_cycle) * ts_step_ns;
  endfunction

  function automatic real step_of(bit [31:0] increment);
    return real'(increment[31:24]) + real'(increment[23:0]) / 16777216.0;
  endfunction

  function automatic longint beats_of(tb_packet packet);
    return (packet.data.size() + 63) / 64;
  endfunction

  function automatic void reset_port_counts(int p);
    count_rx[p] = 0;
    count_tx_bytes[p] = 0;
    count_inserted[p] = 0;
    count_hop[p] = 0;
    count_unsupported[p] = 0;
    count_errored[p] = 0;
    count_overflow[p] = 0;
  endfunction

  // Link rule: drop every packet of which a beat or the metadata went over,
  // restart both sides at the same next packet. A beat or word taken at the
  // edge where the link fell went over too.
  function automatic void link_fall(int p);
    int restart;
    words_at_fall[p] += md_taken_cycle[p] == cycle - 1;
    beats_at_fall[p] += beat_taken_cycle[p] == cycle - 1;
    restart = send_index[p] + (beat_index[p] > 0 ? 1 : 0);
    if (md_index[p] > restart)
      restart = md_index[p];
    if (restart > plan[p].size())
      restart = plan[p].size();
    send_index[p] = restart;
    md_index[p] = restart;
    beat_index[p] = 0;
    expected_packets[p].delete();
    current[p].delete();
    in_packet[p] = 0;
    pending[p] = 0;
    credits[p] = 0;
    late_credits[p].delete();
    link_falls[p]++;
    reset_port_counts(p);
  endfunction

  // Input side: credits, link, beats
  task automatic port_input(int p);
    bit link;
    bit sent;
    tb_packet packet;
    int beats;
    link = in_link[p];
    sent = in_valid[p] && link;

    if (judge && $isunknown({in_credit[p], in_link[p], out_link[p], out_valid[p], md_link[p], md_ready[p]}))
      fail($sformatf("port %0d: control output unknown after reset", p));
    if (judge && md_ready[p] === 1'b1 && md_link[p] !== 1'b1)
      fail($sformatf("port %0d: md_ready high while the link is low", p));
    if (judge && (in_link[p] !== out_link[p] || in_link[p] !== md_link[p]))
      fail($sformatf("port %0d: links differ (in %b, out %b, md %b)", p, in_link[p], out_link[p], md_link[p]));
    if (in_credit[p] === 1'b1) begin
      if (!link) begin
        if (judge) fail($sformatf("port %0d: credit returned while the link is low", p));
      end else begin
        credits[p]++;
        late_credits[p].push_back(cycle);
      end
    end
    // a credit seen at edge c first pays for a beat sampled at edge c + credit_delay
    while (late_credits[p].size() > 0 && late_credits[p][0] + credit_delay[p] - 1 <= cycle)
      void'(late_credits[p].pop_front());
    if (judge && credits[p] > 64)
      fail($sformatf("port %0d: %0d credits held, more than the ring", p, credits[p]));

    if (link !== 1'b1) begin
      if (link_seen[p]) link_fall(p);
      link_seen[p] = 0;
      credits[p] = 0;
      late_credits[p].delete();
      if (garbage[p] && !rst_core_n) begin
        in_valid[p] <= 1;
        in_data[p] <= {16{$urandom}};
        in_sop[p] <= 1;
        in_eop[p] <= 1;
        in_empty[p] <= 0;
        in_error[p] <= 0;
      end else
        in_valid[p] <= 0;
      return;
    end
    if (!link_seen[p]) begin
      link_rises[p]++;
      link_rise_cycle[p] = cycle;
    end
    link_seen[p] = 1;

    // beat taken at this edge
    if (sent && plan[p][send_index[p]].overflow) begin
      count_overflow[p]++;
      send_index[p]++;
    end else if (sent) begin
      packet = plan[p][send_index[p]];
      beats_sent[p]++;
      beat_taken_cycle[p] = cycle;
      if (beat_index[p] == 0) begin
        packet.first_in_cycle = cycle;
        packet.ahead = expected_packets[p].size();
        packet.metadata_ahead = md_index[p] - send_index[p];
        if (packet.ahead > deepest_backlog)
          deepest_backlog = packet.ahead;
        classify(packet, config_now);
        expected_packets[p].push_back(packet);
      end
      beat_index[p]++;
      if (beat_index[p] == beats_of(packet)) begin
        count_rx[p]++;
        count_errored[p] += packet.error;
        count_inserted[p] += packet.kind == KIND_INSERTED;
        count_hop[p] += packet.kind == KIND_HOP_EXCEEDED;
        count_unsupported[p] += packet.kind == KIND_UNSUPPORTED;
        send_index[p]++;
        beat_index[p] = 0;
      end
    end

    // next beat
    in_valid[p] <= 0;
    if (send_index[p] < plan[p].size() && plan[p][send_index[p]].overflow && !hold_beats[p]
        && cycle >= overflow_release[p]) begin
      packet = plan[p][send_index[p]];
      for (int i = 0; i < 64; i++)
        in_data[p][8*i +: 8] <= packet.data[i];
      in_valid[p] <= 1;
      in_sop[p] <= 1;
      in_eop[p] <= 1;
      in_empty[p] <= 0;
      in_error[p] <= 0;
      return;
    end
    if (hold_beats[p] || send_index[p] >= plan[p].size() || credits[p] - late_credits[p].size() == 0)
      return;
    if (beat_budget[p] >= 0 && beats_sent[p] >= beat_budget[p])
      return;
    if (beat_index[p] == 0 && send_index[p] >= packet_limit[p])
      return;
    packet = plan[p][send_index[p]];
    if (beat_index[p] == 0) begin
      if (packet.wait_idle && (md_index[p] <= send_index[p] || idle_cycles[p] < 24))
        return;
    end
    if (idle_percent[p] > 0 && $urandom_range(0, 99) < idle_percent[p])
      return;
    beats = beats_of(packet);
    for (int i = 0; i < 64; i++)
      in_data[p][8*i +: 8] <= (64 * beat_index[p] + i < packet.data.size()) ? packet.data[64 * beat_index[p] + i] : 8'h00;
    in_valid[p] <= 1;
    in_sop[p] <= beat_index[p] == 0;
    in_eop[p] <= beat_index[p] == beats - 1;
    in_empty[p] <= beat_index[p] == beats - 1 ? 6'(64 * beats - packet.data.size()) : 6'd0;
    in_error[p] <= beat_index[p] == beats - 1 ? packet.error : 1'b0;
    credits[p]--;
  endtask

  // Traffic manager: metadata in packet order, ahead of the beats
  task automatic port_metadata(int p);
    if (md_valid[p] && md_ready[p] === 1'b1) begin
      if (judge && md_link[p] !== 1'b1)
        fail($sformatf("port %0d: metadata taken while the link is low", p));
      md_index[p]++;
      md_taken_cycle[p] = cycle;
      if (md_index[p] - send_index[p] - (beat_index[p] > 0 ? 1 : 0) > metadata_lead)
        metadata_lead = md_index[p] - send_index[p] - (beat_index[p] > 0 ? 1 : 0);
    end
    while (md_index[p] < plan[p].size() && plan[p][md_index[p]].overflow)
      md_index[p]++;
    md_valid[p] <= 0;
    if ((md_link[p] !== 1'b1 && !md_over_reset[p]) || hold_md[p] || md_index[p] >= plan[p].size()
        || md_index[p] >= md_limit[p])
      return;
    md_valid[p] <= 1;
    md_data[p] <= plan[p][md_index[p]].md;
  endtask

  // Output side: hold rule, packing rule, packet extraction
  task automatic port_output(int p);
    logic [10:0] side;
    int taken;
    taken = 0;
    if (!judge) begin
      tx_prefix[p].push_back(0);
      return;
    end
    side = {out_sop[p], out_segment[p], out_eop[p], out_eop_byte[p], out_error[p]};
    if (out_valid[p] === 1'b1 && out_link[p] !== 1'b1)
      fail($sformatf("port %0d: valid while the link is low", p));
    if (out_link[p] !== 1'b1) begin
      in_packet[p] = 0;
      pending[p] = 0;
      current[p].delete();
      tx_prefix[p].push_back(tx_prefix[p][tx_prefix[p].size()-1]);
      return;
    end
    if (pending[p] && (out_valid[p] !== 1'b1 || out_data[p] !== pending_data[p] || side !== pending_side[p]))
      fail($sformatf("port %0d: offered beat withdrawn or changed before it was taken", p));
    if (out_valid[p] === 1'b1 && !pending[p])
      offer_cycle[p] = cycle;
    if (out_valid[p] === 1'b1 && out_ready[p])
      taken = output_beat(p);
    pending[p] = out_valid[p] === 1'b1 && !out_ready[p];
    pending_data[p] = out_data[p];
    pending_side[p] = side;
    tx_prefix[p].push_back(tx_prefix[p][tx_prefix[p].size()-1] + taken);

    if (expected_packets[p].size() == 0 && !in_packet[p] && out_valid[p] !== 1'b1)
      idle_cycles[p]++;
    else
      idle_cycles[p] = 0;
    out_ready[p] <= !mac_stop[p] && (stall_percent[p] == 0 || $urandom_range(0, 99) >= stall_percent[p]);
  endtask

  function automatic int output_beat(int p);
    byte unsigned bytes [64];
    int start;
    int taken;
    for (int i = 0; i < 64; i++)
      bytes[i] = out_data[p][8*i +: 8];
    start = 16 * out_segment[p];
    taken = 0;
    if (in_packet[p]) begin
      if (out_eop[p]) begin
        for (int i = 0; i <= out_eop_byte[p]; i++)
          current[p].push_back(bytes[i]);
        taken += out_eop_byte[p] + 1;
        in_packet[p] = 0;
        packet_done(p, out_error[p]);
        if (out_sop[p]) begin
          if (start != 16 * (out_eop_byte[p] / 16 + 1))
            fail($sformatf("port %0d: packet starts at segment %0d, the end before is byte %0d",
                           p, out_segment[p], out_eop_byte[p]));
          if (start <= out_eop_byte[p])
            return taken;
          segment_seen[p][out_segment[p]]++;
          start_segment[p] = out_segment[p];
          start_cycle[p] = offer_cycle[p];
          for (int i = start; i < 64; i++)
            current[p].push_back(bytes[i]);
          taken += 64 - start;
          in_packet[p] = 1;
        end
      end else begin
        if (out_sop[p])
          fail($sformatf("port %0d: packet start before the end of the previous packet", p));
        for (int i = 0; i < 64; i++)
          current[p].push_back(bytes[i]);
        taken = 64;
      end
      return taken;
    end

    if (!out_sop[p]) begin
      fail($sformatf("port %0d: beat outside any packet", p));
      return 0;
    end
    if (out_segment[p] != 0)
      fail($sformatf("port %0d: packet after an offered end starts at segment %0d, not 0", p, out_segment[p]));
    segment_seen[p][0]++;
    start_segment[p] = 0;
    start_cycle[p] = offer_cycle[p];
    if (out_eop[p]) begin
      for (int i = 0; i <= out_eop_byte[p]; i++)
        current[p].push_back(bytes[i]);
      packet_done(p, out_error[p]);
      return out_eop_byte[p] + 1;
    end
    for (int i = 0; i < 64; i++)
      current[p].push_back(bytes[i]);
    in_packet[p] = 1;
    return 64;
  endfunction

  // Scoreboard
  function automatic string hex_bytes(input byte unsigned data [$], input int from, input int count);
    string text;
    text = "";
    for (int i = from; i < from + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i]), (i % 4 == 3) ? " " : ""};
    return text;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_INSERTED: return "inserted";
      KIND_HOP_EXCEEDED: return "hop exceeded";
      KIND_UNSUPPORTED: return "unsupported";
      default: return "pass";
    endcase
  endfunction

  function automatic void packet_done(int p, bit error);
    tb_packet packet;
    byte unsigned expected [$];
    byte unsigned from_bench [$];
    time_words times;
    int differ;
    int first;
    string where;

    if (expected_packets[p].size() == 0) begin
      fail($sformatf("port %0d: packet of %0d bytes out with none expected", p, current[p].size()));
      current[p].delete();
      return;
    end
    packet = expected_packets[p].pop_front();
    packet.first_out_cycle = start_cycle[p];
    packet.start_segment = start_segment[p];
    packet.eop_out_cycle = cycle;
    times = new();
    expected_output(packet, current[p], from_bench, times);
    if (packet.has_expected) begin
      expected = packet.expected;
      if (from_bench != expected || int'(packet.kind) != packet.expected_kind)
        fail($sformatf("port %0d packet %0d: bench and model disagree on the expected packet (bench kind %s, model kind %0d)",
                       p, packet.number, kind_name(packet.kind), packet.expected_kind));
    end else
      expected = from_bench;

    // bytes
    differ = 0;
    first = -1;
    for (int i = 0; i < expected.size() && i < current[p].size(); i++)
      if (expected[i] != current[p][i]) begin
        differ++;
        if (first < 0) first = i;
      end
    where = $sformatf("port %0d packet %0d (%s, in %0d bytes, %0d packets ahead in the slice, metadata %0d packets ahead, first beat in at cycle %0d, sop out at cycle %0d)",
                      p, packet.number, kind_name(packet.kind), packet.data.size(), packet.ahead, packet.metadata_ahead,
                      packet.first_in_cycle, packet.first_out_cycle);
    if (expected.size() != current[p].size())
      fail($sformatf("%s: %0d bytes out, expected %0d", where, current[p].size(), expected.size()));
    if (differ > 0)
      fail($sformatf("%s: %0d bytes differ, first at byte %0d: expected %02x seen %02x (stack head %0d, record %0d words)",
                     where, differ, first, expected[first], current[p][first], packet.head, packet.words));
    if ((differ > 0 || expected.size() != current[p].size()) && errors <= 12) begin
      if (previous_done[p] != null)
        $display("  previous packet %0d: %s, %0d bytes in, stack head %0d", previous_done[p].number,
                 kind_name(previous_done[p].kind), previous_done[p].data.size(), previous_done[p].head);
      $display("  input    %s", hex_bytes(packet.data, 0, 128));
      $display("  expected %s", hex_bytes(expected, 0, 128));
      $display("  seen     %s", hex_bytes(current[p], 0, 128));
    end
    if (error != packet.error)
      fail($sformatf("%s: error flag %b, expected %b", where, error, packet.error));
    if (packet.kind == KIND_INSERTED && differ == 0)
      check_times(p, packet, times, where);
    if (times.has_egress)
      last_egress[p] = times.egress;

    count_tx_bytes[p] += current[p].size();
    count_checked[p]++;
    previous_done[p] = packet;
    if (packet.probe) begin
      latency_samples++;
      if (packet.first_out_cycle - packet.first_in_cycle > worst_latency)
        worst_latency = int'(packet.first_out_cycle - packet.first_in_cycle);
    end else if (packet.group >= 0)
      group_eop[p][packet.group].push_back(cycle);
    current[p].delete();
  endfunction

  // Time words: egress timestamp inside the packet's stay, hop latency
  // consistent with it, utilization equal to some window of the bytes sent.
  function automatic void check_times(int p, tb_packet packet, time_words times, string where);
    real low;
    real high;
    bit [31:0] ingress_low;
    bit [31:0] egress_low;
    bit [31:0] span;
    bit [63:0] low_value;
    bit found;
    longint first_end;
    longint last_end;
    longint window;
    longint window_start;

    ingress_low = packet.md[159:128];
    if (times.has_egress && times.has_hop && times.hop != times.egress[31:0] - ingress_low)
      fail($sformatf("%s: hop latency %08x is not egress %016x minus ingress %016x",
                     where, times.hop, times.egress, packet.md[191:128]));
    if (ts_known && (times.has_egress || times.has_hop)) begin
      low = ts_at(packet.first_in_cycle) - ts_tolerance_ns - ts_wait_ns;
      high = ts_at(packet.first_out_cycle) + ts_tolerance_ns;
      if (low < 0) low = 0;
      low_value = 64'(longint'(low));
      if (times.has_egress) begin
        if (real'(times.egress) < low || real'(times.egress) > high)
          fail($sformatf("%s: egress timestamp %0d ns outside %0.1f to %0.1f ns",
                         where, times.egress, low, high));
      end else begin
        egress_low = times.hop + ingress_low;
        span = egress_low - low_value[31:0];
        if (real'(span) > high - low)
          fail($sformatf("%s: hop latency %08x gives egress %08x ns, outside %0.1f to %0.1f ns",
                         where, times.hop, egress_low, low, high));
      end
    end

    if (times.has_util) begin
      found = 0;
      first_end = packet.first_in_cycle - UTIL_WINDOW - 16;
      last_end = packet.first_out_cycle + 8;
      if (times.util == 0 && first_end < link_rise_cycle[p] + 16)
        found = 1;
      // a window may open before the link rose, when nothing was sent yet
      for (longint e = first_end; e <= last_end && !found; e++) begin
        if (e < link_rise_cycle[p] || e >= tx_prefix[p].size())
          continue;
        window_start = e - UTIL_WINDOW < link_rise_cycle[p] ? link_rise_cycle[p] : e - UTIL_WINDOW;
        window = tx_prefix[p][e] - tx_prefix[p][window_start];
        if (window == longint'(times.util))
          found = 1;
      end
      if (!found)
        fail($sformatf("%s: TX_UTIL word %0d matches no window of %0d cycles of bytes sent before the record",
                       where, times.util, UTIL_WINDOW));
      util_checked++;
      util_nonzero += times.util != 0;
    end
  endfunction

  // The slave's reset is synchronous behind its synchronizer, so its ready
  // outputs are judged from the second axi_aclk edge of rst_axi_n on.
  int axi_reset_edges;
  always @(posedge axi_aclk or posedge rst_axi_n)
    if (rst_axi_n)
      axi_reset_edges <= 0;
    else
      axi_reset_edges <= axi_reset_edges + 1;

  // Heads of packets that get a record hold credits back while their metadata
  // is missing. One more credit is allowed while a packet is in progress,
  // because its next beat can't be a head. The bench counts a head one edge
  // after it drives the beat and takes metadata at the top's pins, so its
  // count never runs ahead of the slice's own.
  localparam int HEAD_LIMIT = 8;
  bit watch_heads;

  function automatic int heads_waiting(int p, bit inserted_only);
    int heads;
    heads = 0;
    for (int i = md_index[p]; i < send_index[p] + (beat_index[p] > 0 ? 1 : 0) && i < plan[p].size(); i++)
      heads += !inserted_only || plan[p][i].kind == KIND_INSERTED;
    return heads;
  endfunction

  function automatic void check_head_limit(int p);
    int heads;
    heads = heads_waiting(p, 1);
    if (judge && in_link[p] === 1'b1 && credits[p] + heads - (beat_index[p] > 0 ? 1 : 0) > HEAD_LIMIT)
      fail($sformatf("port %0d: %0d credits out with %0d heads waiting for metadata", p, credits[p], heads));
  endfunction

  // clk_core process: all ports
  always @(posedge clk_core) begin
    cycle++;
    if (judge && rst_axi_n && $isunknown({axi_aclk, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI control output unknown after reset");
    if (judge && axi_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready high while rst_axi_n is asserted");
    for (int p = 0; p < 8; p++) begin
      port_metadata(p);
      port_input(p);
      port_output(p);
      if (watch_heads)
        check_head_limit(p);
    end
  end

  // The master samples the slave at each axi_aclk edge and drives 0.1 ns
  // later. Verilator let the slave see a value driven at the edge itself
  // (an address changed after its handshake went to the new address).
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        seen_rst_axi_n;

  task automatic axi_edge();
    @(posedge axi_aclk);
    seen_awready = axi_awready;
    seen_wready = axi_wready;
    seen_bvalid = axi_bvalid;
    seen_bresp = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid = axi_rvalid;
    seen_rdata = axi_rdata;
    seen_rresp = axi_rresp;
    seen_rst_axi_n = rst_axi_n;
    #(0.1);
  endtask

  // AXI4-Lite master on axi_aclk. An access is dropped, with resp 2'bxx,
  // when rst_axi_n falls under it.
  task automatic axi_write(input bit [15:0] address, input bit [31:0] value, output logic [1:0] resp,
                           input int order = 0, input bit [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int wait_edges;
    resp = 2'bxx;
    axi_edge();
    axi_awaddr <= address;
    axi_wdata <= value;
    axi_wstrb <= strobe;
    axi_bready <= 1;
    axi_awvalid <= order != 2;
    axi_wvalid <= order != 1;
    address_done = 0;
    data_done = 0;
    wait_edges = 0;
    forever begin
      axi_edge();
      if (!seen_rst_axi_n) begin
        axi_awvalid <= 0;
        axi_wvalid <= 0;
        return;
      end
      wait_edges++;
      if (axi_awvalid && seen_awready) begin
        address_done = 1;
        axi_awvalid <= 0;
      end
      if (axi_wvalid && seen_wready) begin
        data_done = 1;
        axi_wvalid <= 0;
      end
      if (order == 1 && !data_done && !axi_wvalid && wait_edges >= 2) axi_wvalid <= 1;
      if (order == 2 && !address_done && !axi_awvalid && wait_edges >= 2) axi_awvalid <= 1;
      if (seen_bvalid && axi_bready) begin
        if (!address_done || !data_done)
          fail($sformatf("AXI write %04x: response before the address and data were taken", address));
        resp = seen_bresp;
        return;
      end
    end
  endtask

  longint read_address_cycle;

  task automatic axi_read(input bit [15:0] address, output logic [31:0] value, output logic [1:0] resp);
    resp = 2'bxx;
    value = 'x;
    axi_edge();
    axi_araddr <= address;
    axi_arvalid <= 1;
    axi_rready <= 1;
    forever begin
      axi_edge();
      if (!seen_rst_axi_n) begin
        axi_arvalid <= 0;
        return;
      end
      if (axi_arvalid && seen_arready) begin
        axi_arvalid <= 0;
        read_address_cycle = cycle;
      end
      if (seen_rvalid && axi_rready) begin
        value = seen_rdata;
        resp = seen_rresp;
        return;
      end
    end
  endtask

  task automatic write_reg(input bit [15:0] address, input bit [31:0] value, input int order = 0);
    logic [1:0] resp;
    axi_write(address, value, resp, order);
    if (resp !== 2'b00)
      fail($sformatf("write %04x = %08x: response %b", address, value, resp));
  endtask

  task automatic read_reg(input bit [15:0] address, output logic [31:0] value);
    logic [1:0] resp;
    axi_read(address, value, resp);
    if (resp !== 2'b00)
      fail($sformatf("read %04x: response %b", address, resp));
  endtask

  task automatic expect_reg(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask = '1,
                            input string what = "");
    logic [31:0] seen;
    read_reg(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("read %04x %s: %08x, expected %08x (mask %08x)", address, what, seen, value, mask));
  endtask

  // Configuration
  function automatic tb_config reset_config();
    tb_config settings;
    settings = new();
    settings.node_id = 0;
    settings.int_udp_port = 0;
    for (int p = 0; p < 8; p++) begin
      settings.insert_enable[p] = 0;
      settings.port_id_l1[p] = 0;
      settings.port_id_l2[p] = 0;
    end
    return settings;
  endfunction

  function automatic tb_config default_config();
    tb_config settings;
    settings = new();
    settings.node_id = 32'hC0DE_0001;
    settings.int_udp_port = 16'h1234;
    for (int p = 0; p < 8; p++) begin
      settings.insert_enable[p] = 1;
      settings.port_id_l1[p] = 16'h1100 + 16'(p);
      settings.port_id_l2[p] = 32'h2200_0000 + 32'(p);
    end
    return settings;
  endfunction

  task automatic configure(tb_config settings);
    write_reg(REG_NODE_ID, settings.node_id);
    write_reg(REG_INT_UDP_PORT, {16'h0, settings.int_udp_port});
    for (int p = 0; p < 8; p++) begin
      write_reg(port_reg(p, PORT_ID_L1), {16'h0, settings.port_id_l1[p]});
      write_reg(port_reg(p, PORT_ID_L2), settings.port_id_l2[p]);
      write_reg(port_reg(p, PORT_CTRL), {31'h0, settings.insert_enable[p]});
    end
    config_now = settings.copy();
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_pulse();
    #(0.13);
    rst_core_n = 0;
    config_now = reset_config();
    repeat (16) @(posedge clk_core);
    #(0.11);
    rst_core_n = 1;
    ts_anchor_cycle = cycle;
    ts_anchor_ns = 0;
    ts_step_ns = step_of(TS_INCREMENT_RESET);
    ts_tolerance_ns = 16.0;
    ts_known = 1;
  endtask

  task automatic axi_reset_pulse();
    #(0.17);
    rst_axi_n = 0;
    repeat (8) @(posedge axi_aclk);
    #(0.07);
    rst_axi_n = 1;
  endtask

  task automatic tod_reset_pulse();
    #(0.19);
    rst_tod_n = 0;
    repeat (4) @(posedge clk_tod);
    #(0.23);
    rst_tod_n = 1;
  endtask

  // First reset, all three together, from whatever state the simulator
  // started in; checks start once the core reset has been held.
  task automatic power_on_reset();
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_tod_n = 0;
    config_now = reset_config();
    repeat (16) @(posedge clk_core);
    judge = 1;
    repeat (4) @(posedge clk_tod);
    #(0.21);
    rst_core_n = 1;
    rst_tod_n = 1;
    ts_anchor_cycle = cycle;
    ts_anchor_ns = 0;
    ts_step_ns = step_of(TS_INCREMENT_RESET);
    ts_tolerance_ns = 16.0;
    ts_known = 1;
    repeat (20) @(posedge axi_aclk);
    #(0.05);
    rst_axi_n = 1;
    wait_links_up();
  endtask

  // With no packet in the slice, the slice has exactly 8 credits out
  localparam int IDLE_CREDITS = 8;

  task automatic wait_links_up();
    bit up;
    do begin
      @(posedge clk_core);
      up = 1;
      for (int p = 0; p < 8; p++)
        up &= link_seen[p] && credits[p] == IDLE_CREDITS;
    end while (!up);
  endtask

  // Time of day load, on clk_tod
  task automatic tod_load(bit [63:0] value, bit update_model = 1);
    // Driven 1 ns after the edge, inside the input budget: Verilator let the
    // capture see an edge-aligned tod_valid before tod_time.
    @(posedge clk_tod);
    #(1.0);
    tod_time <= value;
    tod_valid <= 1;
    @(posedge clk_tod);
    #(1.0);
    tod_valid <= 0;
    // the load lands one clk_tod cycle and 3 to 4 core cycles after the capture edge
    if (update_model) begin
      ts_anchor_ns = real'(value);
      ts_anchor_cycle = cycle + longint'(6.4 / period_ns) + 3;
      ts_tolerance_ns = 6.0;
      ts_wait_ns = 0;
      ts_known = 1;
    end
  endtask

  // Loads taken `gap` clk_tod edges apart. A load that finds the crossing
  // busy may land up to 4 clk_tod cycles late, so the timestamp may lag the
  // last value by that much.
  task automatic tod_loads_close(bit [63:0] values [$], int gap);
    @(posedge clk_tod);
    #(1.0);
    foreach (values[i]) begin
      if (i > 0 && gap > 1) begin
        tod_valid <= 0;
        repeat (gap - 1) @(posedge clk_tod);
        #(1.0);
      end
      tod_time <= values[i];
      tod_valid <= 1;
      @(posedge clk_tod);
      #(1.0);
    end
    tod_valid <= 0;
    ts_anchor_ns = real'(values[values.size()-1]);
    ts_anchor_cycle = cycle + longint'(6.4 / period_ns) + 3;
    ts_tolerance_ns = 6.0;
    ts_wait_ns = 4 * 6.4;
    ts_known = 1;
  endtask

  // Traffic
  function automatic bit [191:0] unique_md(int p, int number);
    bit [191:0] md;
    bit [63:0] ingress;
    ingress = 64'(longint'(ts_at(cycle))) - 64'($urandom_range(0, 5000)) + 64'(number);
    md[191:128] = ingress;
    md[127:96] = {8'(p), 8'hA0, 16'(number)};
    md[95:80] = {4'(p), 12'(number)};
    md[79:72] = 8'(number * 3 + p);
    md[71:48] = {8'(p), 16'(number)};
    md[47:40] = 8'(number * 5 + p);
    md[39:16] = {8'(p + 8'h40), 16'(number)};
    md[15:0] = 16'($urandom);
    return md;
  endfunction

  function automatic tb_packet new_packet(int p, int length, bit [15:0] bitmap, bit vlan = 0, int ihl = 5);
    tb_packet packet;
    int_options options;
    packet = new();
    options = new();
    if (length < (vlan ? 18 : 14) + 4 * ihl + 24)
      length = (vlan ? 18 : 14) + 4 * ihl + 24;
    options.vlan = vlan;
    options.ihl = ihl;
    options.bitmap = bitmap;
    options.udp_port = 16'h1234;
    make_int_packet(packet, length, options);
    packet.port = p;
    packet.number = plan[p].size();
    packet.md = unique_md(p, packet.number);
    packet.group = -1;
    return packet;
  endfunction

  // Longest record, no tag, IHL 5 and the stack that the shim length gives
  function automatic tb_packet shim_packet(int p, int length, int shim_length);
    tb_packet packet;
    packet = new_packet(p, length, LONGEST_BITMAP);
    packet.data[43] = 8'(shim_length);
    fill_checksums(packet.data, 14, 0);
    return packet;
  endfunction

  function automatic void add_packet(int p, tb_packet packet);
    packet.port = p;
    packet.number = plan[p].size();
    packet.md = unique_md(p, packet.number);
    plan[p].push_back(packet);
  endfunction

  function automatic bit port_drained(int p);
    return send_index[p] >= plan[p].size() && expected_packets[p].size() == 0 && !in_packet[p];
  endfunction

  function automatic bit all_drained();
    for (int p = 0; p < 8; p++)
      if (!port_drained(p))
        return 0;
    return 1;
  endfunction

  task automatic wait_drained(int settle = 40);
    do
      @(posedge clk_core);
    while (!all_drained());
    repeat (settle) @(posedge clk_core);
  endtask

  task automatic check_credits_idle();
    for (int p = 0; p < 8; p++)
      if (credits[p] != IDLE_CREDITS)
        fail($sformatf("port %0d: %0d credits out when idle, expected %0d", p, credits[p], IDLE_CREDITS));
  endtask

  task automatic check_counters();
    logic [31:0] low;
    logic [31:0] high;
    for (int p = 0; p < 8; p++) begin
      read_reg(port_reg(p, RX_PACKETS), low);
      read_reg(port_reg(p, RX_PACKETS) + 4, high);
      if ({high, low} !== 64'(count_rx[p]))
        fail($sformatf("port %0d RX_PACKETS %0d, expected %0d", p, {high, low}, count_rx[p]));
      read_reg(port_reg(p, TX_BYTES), low);
      read_reg(port_reg(p, TX_BYTES) + 4, high);
      if ({high, low} !== 64'(count_tx_bytes[p]))
        fail($sformatf("port %0d TX_BYTES %0d, expected %0d", p, {high, low}, count_tx_bytes[p]));
      expect_reg(port_reg(p, INSERTED), 32'(count_inserted[p]), '1, $sformatf("port %0d INSERTED", p));
      expect_reg(port_reg(p, HOP_EXCEEDED), 32'(count_hop[p]), '1, $sformatf("port %0d HOP_EXCEEDED", p));
      expect_reg(port_reg(p, UNSUPPORTED), 32'(count_unsupported[p]), '1, $sformatf("port %0d UNSUPPORTED", p));
      expect_reg(port_reg(p, ERRORED), 32'(count_errored[p]), '1, $sformatf("port %0d ERRORED", p));
      expect_reg(port_reg(p, OVERFLOW), 32'(count_overflow[p]), '1, $sformatf("port %0d OVERFLOW", p));
    end
  endtask

  function automatic bit [15:0] bitmap_of_words(int words);
    bit [15:0] bitmap;
    do
      bitmap = {9'($urandom), 7'h0};
    while (record_words(bitmap) != words);
    return bitmap;
  endfunction

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 100.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    for (int p = 0; p < 8; p++)
      $display("  port %0d: link %b, %0d credits, packet %0d of %0d sent (beat %0d), metadata %0d sent, %0d packets awaited at the output, MAC ready %b",
               p, in_link[p], credits[p], send_index[p], plan[p].size(), beat_index[p], md_index[p],
               expected_packets[p].size(), out_ready[p]);
    $display("  AXI: awvalid %b wvalid %b arvalid %b bvalid %b rvalid %b, axi_aclk edges in rst_axi_n %0d",
             axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid, axi_reset_edges);
    finish_run();
  end

  // Runs
  // Sustained workload: back-to-back INT packets with 9-word records on every
  // port, lengths swept, MAC always ready. The egress pipeline answers each
  // credit 3 cycles late, the slowest that still promises full rate. A probe
  // packet that finds its slice idle with its metadata waiting opens each
  // length and gives the latency.
  task automatic run_workload();
    int lengths [12] = '{128, 129, 143, 145, 160, 168, 209, 215, 256, 512, 1024, 1518};
    int per_group;
    real rate;
    real lowest;
    real lowest_at_length;
    int lowest_port;
    int lowest_length;
    longint span;
    tb_packet packet;

    if (!$value$plusargs("packets=%d", per_group))
      per_group = 40;
    configure(default_config());
    for (int p = 0; p < 8; p++)
      credit_delay[p] = 3;
    for (int p = 0; p < 8; p++)
      for (int g = 0; g < 12; g++) begin
        packet = new_packet(p, lengths[g], LONGEST_BITMAP, p % 2 == 1, 5 + (p + g) % 3);
        packet.probe = 1;
        packet.wait_idle = 1;
        plan[p].push_back(packet);
        for (int n = 0; n < per_group; n++) begin
          packet = new_packet(p, lengths[g], LONGEST_BITMAP, (p + n) % 2 == 1, 5 + (n + g) % 3);
          packet.group = g;
          plan[p].push_back(packet);
        end
      end
    wait_drained();

    // carried rate over the steady part of each group
    lowest = 1.0e9;
    for (int g = 0; g < 12; g++) begin
      lowest_at_length = 1.0e9;
      for (int p = 0; p < 8; p++) begin
        if (group_eop[p][g].size() < 4) begin
          fail($sformatf("port %0d length %0d: %0d packets measured", p, lengths[g], group_eop[p][g].size()));
          continue;
        end
        span = group_eop[p][g][group_eop[p][g].size()-1] - group_eop[p][g][2];
        rate = real'(group_eop[p][g].size() - 3) * real'(lengths[g] + 20) * 8.0 / (real'(span) * period_ns);
        if (rate < lowest_at_length) lowest_at_length = rate;
        if (rate < lowest) begin
          lowest = rate;
          lowest_port = p;
          lowest_length = lengths[g];
        end
      end
      $display("length %0d: lowest carried line rate %0.1f Gb/s", lengths[g], lowest_at_length);
    end
    $display("lowest at port %0d, length %0d; %0d latency probes", lowest_port, lowest_length, latency_samples);
    $display("FIGURE line_gbps %0.1f", lowest);
    $display("FIGURE head_latency_cycles %0d", worst_latency);
    if (latency_samples != 96)
      fail($sformatf("%0d latency probes measured, expected 96", latency_samples));
    check_credits_idle();
    check_counters();
  endtask

  // Every length from each start segment, records of 1 to 12 words (over 9
  // unsupported), MAC stalls, credits answered 1 to 3 cycles late
  task automatic run_lengths();
    int lengths [14] = '{60, 64, 65, 127, 128, 129, 145, 177, 193, 255, 256, 257, 1518, 9600};
    int lead [4] = '{118, 70, 86, 102};
    int covered [14][4];
    int total;
    int words;
    int length;
    tb_packet packet;

    configure(default_config());
    words = 0;
    for (int p = 0; p < 8; p++) begin
      stall_percent[p] = 25;
      idle_percent[p] = 5;
      credit_delay[p] = 1 + p % 3;
      for (int l = 0; l < 14; l++)
        for (int s = 0; s < 4; s++) begin
          // a packet that passes unchanged and ends in segment s - 1
          packet = new();
          make_plain_packet(packet, lead[s] + 64 * ((p + l) % 2));
          add_packet(p, packet);
          words = words % 12 + 1;
          if (lengths[l] >= 100 || (p + s) % 2 == 0) begin
            packet = new_packet(p, lengths[l], bitmap_of_words(lengths[l] >= 100 ? words : 1 + words % 2), 0, 5);
            packet.group = 100 + l;
          end else begin
            packet = new();
            make_plain_packet(packet, lengths[l]);
            packet.group = 100 + l;
            add_packet(p, packet);
            continue;
          end
          plan[p].push_back(packet);
        end
      // bad packets, those at n = 10 and 17 ending in a full beat
      for (int n = 0; n < 24; n++) begin
        length = n % 7 == 3 && n > 3 ? 64 * (2 + p % 4) : $urandom_range(60, 700);
        packet = new_packet(p, length, bitmap_of_words(1 + n % 12), n % 3 == 0, 5 + n % 11);
        packet.error = n % 7 == 3;
        plan[p].push_back(packet);
      end
    end
    wait_drained();

    for (int p = 0; p < 8; p++)
      for (int i = 0; i < plan[p].size(); i++)
        if (plan[p][i].group >= 100)
          covered[plan[p][i].group - 100][plan[p][i].start_segment]++;
    total = 0;
    for (int l = 0; l < 14; l++)
      for (int s = 0; s < 4; s++)
        total += covered[l][s] > 0;
    $display("length and start segment pairs seen: %0d of 56", total);
    for (int p = 0; p < 8; p++)
      $display("port %0d starts by segment: %0d %0d %0d %0d", p,
               segment_seen[p][0], segment_seen[p][1], segment_seen[p][2], segment_seen[p][3]);
    check_credits_idle();
    check_counters();

    head_positions();
  endtask

  // Header cases from the reference model, then the UDP port and enable cases
  logic [31:0] case_config [0:63];
  logic [31:0] case_desc [0:4095];
  logic [7:0]  case_in [0:65535];
  logic [7:0]  case_out [0:65535];

  task automatic run_headers();
    tb_config settings;
    tb_packet packet;
    int cases;
    int base;
    int_options options;

    $readmemh("tests/cases/header_config.hex", case_config);
    $readmemh("tests/cases/header_desc.hex", case_desc);
    $readmemh("tests/cases/header_in.hex", case_in);
    $readmemh("tests/cases/header_out.hex", case_out);
    settings = new();
    settings.node_id = case_config[0];
    settings.int_udp_port = case_config[1][15:0];
    for (int p = 0; p < 8; p++) begin
      settings.insert_enable[p] = case_config[2][p];
      settings.port_id_l1[p] = case_config[3 + p][15:0];
      settings.port_id_l2[p] = case_config[11 + p];
    end
    cases = case_config[19];
    if (cases == 0 || $isunknown(case_config[19]))
      fail("no header cases read from tests/cases");
    configure(settings);

    for (int c = 0; c < cases; c++) begin
      base = 16 * c;
      packet = new();
      packet.port = case_desc[base];
      for (int i = 0; i < case_desc[base + 2]; i++)
        packet.data.push_back(case_in[case_desc[base + 1] + i]);
      for (int i = 0; i < case_desc[base + 4]; i++)
        packet.expected.push_back(case_out[case_desc[base + 3] + i]);
      packet.has_expected = 1;
      packet.error = case_desc[base + 5][0];
      packet.expected_kind = case_desc[base + 6];
      packet.md = {case_desc[base + 7], case_desc[base + 8], case_desc[base + 9],
                case_desc[base + 10], case_desc[base + 11], case_desc[base + 12]};
      packet.number = case_desc[base + 15];
      packet.group = -1;
      plan[packet.port].push_back(packet);
    end
    for (int p = 0; p < 8; p++) begin
      stall_percent[p] = 20;
      idle_percent[p] = 10;
    end
    wait_drained();
    check_counters();

    // The model's cases hold no time words, so nine-word records at both
    // ends of the shim length are judged here by the bench alone: an empty
    // stack, and a stack that takes the shim length to 255.
    for (int p = 0; p < 8; p++)
      if (settings.insert_enable[p]) begin
        plan[p].push_back(shim_packet(p, 88, 3));
        plan[p].push_back(shim_packet(p, 58 + 4 * (255 - RECORD_WORDS - 3) + 20, 255 - RECORD_WORDS));
      end
    wait_drained();
    check_counters();

    // INT_UDP_PORT = 0 matches nothing, not even port 0
    settings = default_config();
    settings.int_udp_port = 0;
    configure(settings);
    options = new();
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 4; n++) begin
        packet = new();
        options.udp_port = n % 2 == 0 ? 16'h0000 : 16'h1234;
        make_int_packet(packet, 140 + 9 * n, options);
        packet.group = -1;
        add_packet(p, packet);
      end
    wait_drained();

    // INSERT_ENABLE on alternate ports
    settings = default_config();
    for (int p = 0; p < 8; p++)
      settings.insert_enable[p] = p % 2 == 0;
    configure(settings);
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 4; n++)
        plan[p].push_back(new_packet(p, 150 + 17 * n, LONGEST_BITMAP, n % 2 == 1));
    wait_drained();
    check_counters();

    unsupported_count();
  endtask

  // UNSUPPORTED counted past 2**13 on every port, with one-beat packets
  // whose 12-word record is too long
  localparam int MANY_UNSUPPORTED = 8200;

  task automatic unsupported_count();
    longint start;
    logic [31:0] value;

    configure(default_config());
    for (int p = 0; p < 8; p++) begin
      write_reg(port_reg(p, UNSUPPORTED), 32'h0);
      count_unsupported[p] = 0;
      stall_percent[p] = 0;
      idle_percent[p] = 0;
      for (int n = 0; n < MANY_UNSUPPORTED; n++)
        plan[p].push_back(new_packet(p, 64, ALL_BITS_BITMAP));
    end
    start = cycle;
    wait_drained();
    for (int p = 0; p < 8; p++) begin
      read_reg(port_reg(p, UNSUPPORTED), value);
      if (value !== 32'(count_unsupported[p]) || count_unsupported[p] < MANY_UNSUPPORTED)
        fail($sformatf("port %0d UNSUPPORTED %0d after %0d unsupported packets", p, value, count_unsupported[p]));
    end
    $display("%0d unsupported packets a port in %0d cycles", MANY_UNSUPPORTED, cycle - start);
    check_counters();
  endtask

  // A read and a write offered in the same cycle
  task automatic axi_write_and_read(input bit [15:0] address, input bit [31:0] value,
                                    output logic [31:0] read_value, output int write_edge, output int read_edge);
    int edges;
    bit write_done;
    bit read_done;
    axi_edge();
    axi_awaddr <= address;
    axi_wdata <= value;
    axi_awvalid <= 1;
    axi_wvalid <= 1;
    axi_bready <= 1;
    axi_araddr <= address;
    axi_arvalid <= 1;
    axi_rready <= 1;
    edges = 0;
    write_done = 0;
    read_done = 0;
    while (!write_done || !read_done) begin
      axi_edge();
      edges++;
      if (axi_awvalid && seen_awready) axi_awvalid <= 0;
      if (axi_wvalid && seen_wready) axi_wvalid <= 0;
      if (axi_arvalid && seen_arready) axi_arvalid <= 0;
      if (!write_done && seen_bvalid && axi_bready) begin
        write_done = 1;
        write_edge = edges;
        if (seen_bresp !== 2'b00) fail($sformatf("write %04x with a read waiting: response %b", address, seen_bresp));
      end
      if (!read_done && seen_rvalid && axi_rready) begin
        read_done = 1;
        read_edge = edges;
        read_value = seen_rdata;
        if (seen_rresp !== 2'b00) fail($sformatf("read %04x with a write waiting: response %b", address, seen_rresp));
      end
    end
  endtask

  // Two writes whose data come ahead of their addresses. The second data
  // waits while the slave holds the first, and each register must get its
  // own write's data.
  task automatic writes_data_first(input bit [15:0] first_address, input bit [31:0] first_value,
                                   input bit [15:0] second_address, input bit [31:0] second_value);
    int data_taken;
    int addresses_taken;
    int responses;
    int edges;
    axi_edge();
    axi_wdata <= first_value;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1;
    axi_bready <= 1;
    data_taken = 0;
    addresses_taken = 0;
    responses = 0;
    edges = 0;
    while (responses < 2 && edges < 200) begin
      axi_edge();
      edges++;
      if (axi_wvalid && seen_wready) begin
        data_taken++;
        axi_wdata <= second_value;
        axi_wvalid <= data_taken < 2;
      end
      if (axi_awvalid && seen_awready) begin
        addresses_taken++;
        axi_awaddr <= second_address;
        axi_awvalid <= addresses_taken < 2;
      end
      if (edges == 8) begin
        axi_awaddr <= first_address;
        axi_awvalid <= 1;
      end
      if (seen_bvalid && axi_bready) begin
        responses++;
        if (seen_bresp !== 2'b00)
          fail($sformatf("write %0d of two with data first: response %b", responses, seen_bresp));
      end
    end
    axi_wvalid <= 0;
    axi_awvalid <= 0;
    if (responses < 2)
      fail($sformatf("two writes with data first: %0d responses after %0d edges", responses, edges));
  endtask

  // Timestamp read through TS_LO then TS_HI, judged against the model
  task automatic check_timestamp(string what);
    logic [31:0] low;
    logic [31:0] high;
    longint first_cycle;
    longint last_cycle;
    real value;
    first_cycle = cycle;
    read_reg(REG_TS_LO, low);
    last_cycle = cycle;
    repeat (40) @(posedge clk_core);
    read_reg(REG_TS_HI, high);
    value = real'({high, low});
    if (ts_known && (value < ts_at(first_cycle) - ts_tolerance_ns - ts_wait_ns
                     || value > ts_at(last_cycle) + ts_tolerance_ns))
      fail($sformatf("%s: timestamp %0d ns read, expected %0.1f to %0.1f ns", what, {high, low},
                     ts_at(first_cycle) - ts_tolerance_ns - ts_wait_ns, ts_at(last_cycle) + ts_tolerance_ns));
  endtask

  task automatic run_axi();
    bit [15:0] rw_address [27];
    bit [31:0] rw_mask [27];
    bit [31:0] written [27];
    bit [15:0] unmapped [10] = '{16'h001C, 16'h0020, 16'h0040, 16'h00FC, 16'h0134, 16'h0138, 16'h013C,
                                 16'h0300, 16'h1000, 16'hFFFC};
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] value;
    logic [31:0] first;
    logic [1:0] resp;
    int write_edge;
    int read_edge;
    int n;
    bit [15:0] bitmap;
    bit [15:0] clears [7];
    tb_config settings;
    int_options options;
    tb_packet packet;

    // reset values
    expect_reg(REG_BLOCK_ID, BLOCK_ID_VALUE, '1, "BLOCK_ID");
    expect_reg(REG_NODE_ID, 0, '1, "NODE_ID");
    expect_reg(REG_INT_UDP_PORT, 0, '1, "INT_UDP_PORT");
    expect_reg(REG_TS_INCREMENT, TS_INCREMENT_RESET, '1, "TS_INCREMENT");
    expect_reg(REG_TOD_LOADS, 0, '1, "TOD_LOADS");
    expect_reg(REG_TS_HI, 0, '1, "TS_HI");
    for (int p = 0; p < 8; p++)
      for (int offset = 0; offset <= 16'h30; offset += 4)
        expect_reg(port_reg(p, 16'(offset)), 0, '1, $sformatf("port %0d reset value", p));

    // every RW register, each write order, no aliasing
    n = 0;
    rw_address[n] = REG_NODE_ID; rw_mask[n++] = 32'hFFFF_FFFF;
    rw_address[n] = REG_INT_UDP_PORT; rw_mask[n++] = 32'h0000_FFFF;
    rw_address[n] = REG_TS_INCREMENT; rw_mask[n++] = 32'hFFFF_FFFF;
    for (int p = 0; p < 8; p++) begin
      rw_address[n] = port_reg(p, PORT_CTRL); rw_mask[n++] = 32'h0000_0001;
      rw_address[n] = port_reg(p, PORT_ID_L1); rw_mask[n++] = 32'h0000_FFFF;
      rw_address[n] = port_reg(p, PORT_ID_L2); rw_mask[n++] = 32'hFFFF_FFFF;
    end
    foreach (patterns[k])
      for (int r = 0; r < 27; r++) begin
        write_reg(rw_address[r], patterns[k], (r + k) % 3);
        expect_reg(rw_address[r], patterns[k], rw_mask[r], "pattern");
      end
    for (int r = 0; r < 27; r++) begin
      written[r] = {16'(r * 977 + 3), 16'(r * 131 + 1)};
      write_reg(rw_address[r], written[r], r % 3);
    end
    for (int r = 0; r < 27; r++)
      expect_reg(rw_address[r], written[r], rw_mask[r], "after writes to every register");

    // WSTRB is ignored
    axi_write(REG_NODE_ID, 32'h1357_9BDF, resp, 0, 4'h0);
    expect_reg(REG_NODE_ID, 32'h1357_9BDF, '1, "NODE_ID after a write with WSTRB 0");
    axi_write(REG_NODE_ID, 32'h2468_ACE0, resp, 1, 4'h2);
    expect_reg(REG_NODE_ID, 32'h2468_ACE0, '1, "NODE_ID after a write with WSTRB 2");
    write_reg(REG_NODE_ID, written[0]);

    // read-only registers ignore writes
    write_reg(REG_BLOCK_ID, 32'h0);
    expect_reg(REG_BLOCK_ID, BLOCK_ID_VALUE, '1, "BLOCK_ID after a write");
    write_reg(port_reg(3, TX_UTIL), 32'hFFFF_FFFF);
    expect_reg(port_reg(3, TX_UTIL), 0, '1, "TX_UTIL after a write");
    write_reg(REG_TS_LO, 32'hFFFF_FFFF);
    write_reg(REG_TS_HI, 32'hFFFF_FFFF);
    expect_reg(REG_TS_HI, 0, '1, "TS_HI after writes to TS_LO and TS_HI");

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[u]) begin
      axi_read(unmapped[u], value, resp);
      if (resp !== 2'b00 || value !== 0)
        fail($sformatf("unmapped read %04x: %08x response %b", unmapped[u], value, resp));
      write_reg(unmapped[u], 32'hFFFF_FFFF);
    end
    foreach (unmapped[u])
      expect_reg(unmapped[u], 0, '1, "unmapped after a write");
    for (int r = 0; r < 27; r++)
      expect_reg(rw_address[r], written[r], rw_mask[r], "after writes to unmapped addresses");

    // a write and a read waiting together: the write goes first
    for (int k = 0; k < 3; k++) begin
      axi_write_and_read(REG_NODE_ID, 32'h7000_0000 + k, value, write_edge, read_edge);
      if (value !== 32'h7000_0000 + k)
        fail($sformatf("read with a write waiting returned %08x, not the written %08x", value, 32'h7000_0000 + k));
      if (read_edge < write_edge)
        fail("read answered before the write that was waiting with it");
    end

    // write data ahead of the address, the next write's data waiting behind it
    writes_data_first(REG_NODE_ID, 32'h1357_0246, port_reg(2, PORT_ID_L2), 32'h2468_1357);
    expect_reg(REG_NODE_ID, 32'h1357_0246, '1, "NODE_ID written with its data ahead of the address");
    expect_reg(port_reg(2, PORT_ID_L2), 32'h2468_1357, '1, "PORT_ID_L2 written with its data behind another write");

    // counters: count, read twice, clear by a write to the first word
    write_reg(REG_TS_INCREMENT, TS_INCREMENT_RESET);
    ts_step_ns = step_of(TS_INCREMENT_RESET);
    tod_load(64'h0000_0000_4000_0000);
    repeat (60) @(posedge clk_core);
    configure(default_config());
    // k = 2 and 3 are unsupported: a 12-word record and bitmap bit 15
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 5; k++) begin
        bitmap = k == 2 ? ALL_BITS_BITMAP : LONGEST_BITMAP;
        if (k == 3)
          bitmap[0] = 1;
        plan[p].push_back(new_packet(p, 128 + 70 * k, bitmap, 0, 5));
        plan[p][plan[p].size()-1].error = k == 4;
      end
    // one hop exceeded and one plain packet, so every counter moves and RX_PACKETS is odd
    options = new();
    options.rhc = 0;
    for (int p = 0; p < 8; p++) begin
      packet = new();
      make_int_packet(packet, 200, options);
      add_packet(p, packet);
      packet = new();
      make_plain_packet(packet, 90);
      add_packet(p, packet);
    end
    wait_drained();
    check_counters();
    check_counters();

    // PORT_CTRL next to counters that are not zero
    settings = default_config();
    for (int p = 0; p < 8; p++)
      settings.insert_enable[p] = p % 2 == 1;
    configure(settings);
    for (int p = 0; p < 8; p++)
      expect_reg(port_reg(p, PORT_CTRL), {31'h0, settings.insert_enable[p]}, 32'h1,
                 $sformatf("port %0d PORT_CTRL with %0d packets counted", p, count_rx[p]));

    // one clear at a time, the other counters kept
    clears[0] = RX_PACKETS;
    clears[1] = TX_BYTES;
    clears[2] = INSERTED;
    clears[3] = HOP_EXCEEDED;
    clears[4] = UNSUPPORTED;
    clears[5] = ERRORED;
    clears[6] = OVERFLOW;
    foreach (clears[c]) begin
      for (int p = 0; p < 8; p++) begin
        write_reg(port_reg(p, clears[c]), c % 2 == 0 ? 32'hFFFF_FFFF : 32'(c));
        case (clears[c])
          RX_PACKETS: count_rx[p] = 0;
          TX_BYTES: count_tx_bytes[p] = 0;
          INSERTED: count_inserted[p] = 0;
          HOP_EXCEEDED: count_hop[p] = 0;
          UNSUPPORTED: count_unsupported[p] = 0;
          ERRORED: count_errored[p] = 0;
          default: count_overflow[p] = 0;
        endcase
      end
      check_counters();
    end
    configure(default_config());

    // High words follow the last low word read on the port. Counting never
    // lifts a high word off zero here (TX_BYTES would need 4 GB), so the
    // shadow is only seen holding zero.
    for (int p = 0; p < 8; p++)
      plan[p].push_back(new_packet(p, 300, LONGEST_BITMAP));
    wait_drained();
    read_reg(port_reg(5, TX_BYTES), first);
    read_reg(port_reg(5, RX_PACKETS) + 4, value);
    if (value !== 0)
      fail($sformatf("port 5 shadow high word %08x, expected 0", value));

    // TS_HI belongs to the last TS_LO read, across a carry into bit 32
    tod_load(64'h0000_0007_FFFF_FE00);
    repeat (60) @(posedge clk_core);
    check_timestamp("timestamp just below a carry into bit 32");
    repeat (600) @(posedge clk_core);
    check_timestamp("timestamp after the carry");
    read_reg(REG_TS_LO, first);
    repeat (20) @(posedge clk_core);
    read_reg(REG_TS_HI, value);
    if (value !== 32'h8 && value !== 32'h7)
      fail($sformatf("TS_HI %08x after the carry", value));
  endtask

  // Core reset with the ring empty, then with 54 beats held and the MAC stalled
  task automatic run_reset_credit();
    int falls [8];
    int beats_before [8];
    bit done;
    int quiet;
    tb_packet packet;

    configure(default_config());
    repeat (20) @(posedge clk_core);
    check_credits_idle();
    falls = link_falls;
    core_reset_pulse();
    wait_links_up();
    repeat (100) @(posedge clk_core);
    check_credits_idle();
    for (int p = 0; p < 8; p++)
      if (link_falls[p] != falls[p] + 1)
        fail($sformatf("port %0d: link fell %0d times in a core reset", p, link_falls[p] - falls[p]));

    configure(default_config());
    for (int p = 0; p < 8; p++) begin
      mac_stop[p] = 1;
      beat_budget[p] = beats_sent[p] + 54;
      for (int n = 0; n < 12; n++)
        plan[p].push_back(new_packet(p, 600 + 97 * p + 13 * n, LONGEST_BITMAP));
    end
    do begin
      @(posedge clk_core);
      done = 1;
      for (int p = 0; p < 8; p++)
        done &= beats_sent[p] == beat_budget[p];
    end while (!done);
    repeat (40) @(posedge clk_core);
    $display("credits left with 54 beats sent and the MAC stalled: %0d", credits[0]);
    for (int p = 0; p < 8; p++) begin
      garbage[p] = 1;
      hold_beats[p] = 1;
    end
    falls = link_falls;
    core_reset_pulse();
    for (int p = 0; p < 8; p++)
      garbage[p] = 0;
    wait_links_up();
    repeat (100) @(posedge clk_core);
    check_credits_idle();
    for (int p = 0; p < 8; p++)
      if (link_falls[p] != falls[p] + 1)
        fail($sformatf("port %0d: link fell %0d times in a core reset", p, link_falls[p] - falls[p]));

    configure(default_config());
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < 10; n++)
        plan[p].push_back(new_packet(p, 128 + 61 * p + 7 * n, LONGEST_BITMAP, n % 2 == 1));
      mac_stop[p] = 0;
      beat_budget[p] = -1;
      hold_beats[p] = 0;
      stall_percent[p] = 10;
    end
    wait_drained();
    check_credits_idle();
    check_counters();

    // ring full in the middle of a 9600-byte packet, MAC stalled
    for (int p = 0; p < 8; p++) begin
      mac_stop[p] = 1;
      plan[p].push_back(new_packet(p, 9600, LONGEST_BITMAP, p % 2 == 1));
      beats_before[p] = beats_sent[p];
    end
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet++;
      for (int p = 0; p < 8; p++)
        if (credits[p] > 0)
          quiet = 0;
    end
    $display("beats of a 9600-byte packet taken with the MAC stalled: %0d", beats_sent[0] - beats_before[0]);
    for (int p = 0; p < 8; p++)
      mac_stop[p] = 0;
    wait_drained();
    check_credits_idle();
    check_counters();

    // Beats sent with no credit out are dropped and counted.
    // They are whole one-beat packets without metadata, so the pairing of
    // the packets around them holds.

    // no credit out with the ring nearly empty: eight heads wait for metadata
    hold_md[2] = 1;
    for (int n = 0; n < 12; n++)
      plan[2].push_back(new_packet(2, 64, 16'h8000));
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet = credits[2] == 0 ? quiet + 1 : 0;
    end
    if (send_index[2] - md_index[2] != IDLE_CREDITS)
      fail($sformatf("port 2: %0d packets in with their metadata held, expected %0d", send_index[2] - md_index[2],
                     IDLE_CREDITS));
    insert_overflow_beat(2);
    insert_overflow_beat(2);
    repeat (10) @(posedge clk_core);
    expect_reg(port_reg(2, OVERFLOW), 2, '1, "port 2 OVERFLOW after two beats with the credits held back");
    hold_md[2] = 0;
    wait_drained();
    check_credits_idle();
    check_counters();

    // no credit out because the ring is full
    quiet = 0;
    for (int p = 0; p < 8; p++)
      mac_stop[p] = 1;
    while (quiet < 40) begin
      @(posedge clk_core);
      quiet++;
      for (int p = 0; p < 8; p++)
        if (send_index[p] == plan[p].size() && beat_index[p] == 0 && credits[p] > 0) begin
          plan[p].push_back(new_packet(p, 64 * (credits[p] > 16 ? 16 : credits[p]), LONGEST_BITMAP));
          quiet = 0;
        end
    end
    for (int p = 0; p < 8; p++) begin
      if (credits[p] != 0)
        fail($sformatf("port %0d: %0d credits with the MAC stalled, expected none", p, credits[p]));
      for (int n = 0; n < 3; n++)
        insert_overflow_beat(p);
    end
    repeat (10) @(posedge clk_core);
    for (int p = 0; p < 8; p++)
      expect_reg(port_reg(p, OVERFLOW), 32'(count_overflow[p]), '1,
                 $sformatf("port %0d OVERFLOW after three beats into a full ring", p));
    clear_meets_event();
    for (int p = 0; p < 8; p++)
      mac_stop[p] = 0;
    wait_drained();
    check_credits_idle();
    check_counters();

    heads_held();
  endtask

  // A one-beat packet without metadata, sent with no credit out
  function automatic void insert_overflow_beat(int p);
    tb_packet packet;
    packet = new();
    make_plain_packet(packet, 64);
    packet.overflow = 1;
    plan[p].insert(send_index[p], packet);
    if (md_index[p] > send_index[p])
      md_index[p]++;
  endfunction

  // Clear and event in one cycle, on port 5's OVERFLOW with its ring full.
  // Each step tops the counter up to 2 or 3 and clears it while one more
  // beat arrives k cycles after AWVALID, so the reads over k must be zeros
  // followed by ones. The clear's own cycle is not visible at the ports, so
  // an event that survives a clear as a count of 1 looks the same as a clear
  // one cycle earlier.
  task automatic clear_meets_event();
    longint start;
    int length;
    int outcome [$];
    int rise;
    logic [31:0] value;

    fork
      write_reg(port_reg(5, OVERFLOW), 32'h0);
      begin
        @(posedge clk_core iff axi_awvalid);
        start = cycle;
        @(posedge clk_core iff axi_bvalid && axi_bready);
        length = int'(cycle - start);
      end
    join

    for (int k = 0; k <= length + 12; k++) begin
      insert_overflow_beat(5);
      insert_overflow_beat(5);
      do @(posedge clk_core); while (send_index[5] != plan[5].size());
      overflow_release[5] = 64'sh7FFF_FFFF_FFFF_FFFF;
      insert_overflow_beat(5);
      fork
        write_reg(port_reg(5, OVERFLOW), 32'(k * 32'h0101_0101));
        begin
          @(posedge clk_core iff axi_awvalid);
          overflow_release[5] = cycle + k;
        end
      join
      do @(posedge clk_core); while (send_index[5] != plan[5].size());
      repeat (10) @(posedge clk_core);
      overflow_release[5] = 0;
      read_reg(port_reg(5, OVERFLOW), value);
      if (value !== 0 && value !== 1)
        fail($sformatf("port 5 OVERFLOW %0d after a clear met by a beat %0d cycles after AWVALID, expected 0 or 1",
                       value, k));
      outcome.push_back(value === 1);
    end

    rise = -1;
    foreach (outcome[k])
      if (outcome[k] && rise < 0)
        rise = k;
      else if (!outcome[k] && rise >= 0)
        fail($sformatf("port 5 OVERFLOW: beat %0d cycles after AWVALID lost to a clear, one at %0d counted",
                       k, rise));
    if (outcome[0] || rise < 0)
      fail($sformatf("port 5 OVERFLOW: the clear was never met by a beat in %0d steps (first counted at %0d)",
                     outcome.size(), rise));
    $display("write to OVERFLOW takes %0d core cycles; beats from %0d cycles after AWVALID are counted", length, rise);
    count_overflow[5] = 1;
  endtask

  // Metadata pairing across a core reset
  task automatic run_reset_metadata();
    bit done;
    int words_before [8];
    int beats_before [8];
    int word_ports;
    int beat_ports;
    string word_list;
    string beat_list;
    configure(default_config());
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < 8; p++) begin
        for (int n = 0; n < 16; n++)
          plan[p].push_back(new_packet(p, 128 + 37 * n + 11 * p, LONGEST_BITMAP, n % 2 == 1));
        packet_limit[p] = send_index[p] + 3;
        md_limit[p] = md_index[p] + 3;
        // packets in the ring without metadata, or metadata taken without packets
        if ((p < 4) == (phase == 0))
          hold_md[p] = 1;
        else
          hold_beats[p] = 1;
      end
      do begin
        @(posedge clk_core);
        done = 1;
        for (int p = 0; p < 8; p++)
          done &= hold_md[p] ? send_index[p] == packet_limit[p] : md_index[p] == md_limit[p];
      end while (!done);
      repeat (30) @(posedge clk_core);
      for (int p = 0; p < 8; p++)
        hold_beats[p] = 1;
      core_reset_pulse();
      wait_links_up();
      configure(default_config());
      for (int p = 0; p < 8; p++) begin
        hold_md[p] = 0;
        hold_beats[p] = 0;
        packet_limit[p] = 1 << 30;
        md_limit[p] = 1 << 30;
      end
      wait_drained();
      check_counters();
    end

    // metadata offered all through a core reset
    // Valid is driven from the reset's assertion on, so words are still taken
    // at the edge where the link falls. Ports 0 to 3 hold 0 to 3 packets without
    // metadata, and ports 4 to 7 start 0 to 3 words ahead and send beats up to
    // the fall. A port that fills up first takes no word at that edge.
    words_before = words_at_fall;
    beats_before = beats_at_fall;
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < 12; n++)
        plan[p].push_back(new_packet(p, 150 + 43 * n + 17 * p, LONGEST_BITMAP, n % 2 == 0));
      if (p < 4) begin
        packet_limit[p] = send_index[p] + p;
        hold_md[p] = 1;
      end else begin
        md_limit[p] = md_index[p] + p - 4;
        hold_beats[p] = 1;
      end
    end
    do begin
      @(posedge clk_core);
      done = 1;
      for (int p = 0; p < 8; p++)
        done &= p < 4 ? send_index[p] == packet_limit[p] : md_index[p] == md_limit[p];
    end while (!done);
    repeat (30) @(posedge clk_core);
    hold_all(1);
    fork
      core_reset_pulse();
      begin
        @(negedge rst_core_n);
        for (int p = 0; p < 8; p++) begin
          hold_md[p] = 0;
          md_limit[p] = 1 << 30;
          md_over_reset[p] = 1;
          hold_beats[p] = p < 4;
        end
        // no beats until configured again
        for (int p = 0; p < 8; p++)
          wait (!link_seen[p]);
        hold_all(1);
      end
    join
    wait_links_up();
    configure(default_config());
    for (int p = 0; p < 8; p++) begin
      md_over_reset[p] = 0;
      packet_limit[p] = 1 << 30;
    end
    hold_all(0);
    wait_drained();
    check_counters();
    word_ports = 0;
    beat_ports = 0;
    word_list = "";
    beat_list = "";
    for (int p = 0; p < 8; p++) begin
      if (words_at_fall[p] > words_before[p]) begin
        word_ports++;
        word_list = {word_list, $sformatf(" %0d", p)};
      end
      if (beats_at_fall[p] > beats_before[p]) begin
        beat_ports++;
        beat_list = {beat_list, $sformatf(" %0d", p)};
      end
    end
    if (word_ports > 0) word_list = {" (ports", word_list, ")"};
    if (beat_ports > 0) beat_list = {" (ports", beat_list, ")"};
    $display("taken at the edge where the link fell: a metadata word on %0d of 8 ports%s, a beat on %0d%s",
             word_ports, word_list, beat_ports, beat_list);
    if (word_ports == 0)
      fail("no port took a metadata word at the edge where its link fell");
    if (beat_ports == 0)
      fail("no port took a beat at the edge where its link fell");

    // six words ahead: two in the top's metadata stage, four in the slice
    hold_all(1);
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 10; n++)
        plan[p].push_back(new_packet(p, 140 + 29 * n + 5 * p, LONGEST_BITMAP, n % 2 == 0));
    repeat (60) @(posedge clk_core);
    for (int p = 0; p < 8; p++)
      if (md_index[p] - send_index[p] != 6)
        fail($sformatf("port %0d took %0d metadata words ahead of their packets, expected 6",
                       p, md_index[p] - send_index[p]));
    hold_all(0);
    wait_drained();
    check_counters();
  endtask

  // AXI access met by a core reset in each cycle
  task automatic run_reset_axi();
    logic [1:0] resp;
    logic [31:0] value;
    longint start;
    int length;

    // how long an undisturbed access takes
    fork
      write_reg(REG_NODE_ID, 32'h1234);
      begin
        @(posedge clk_core iff axi_awvalid);
        start = cycle;
        @(posedge clk_core iff axi_bvalid && axi_bready);
        length = int'(cycle - start);
      end
    join
    $display("write takes %0d core cycles", length);

    for (int read = 0; read < 2; read++)
      for (int k = 0; k <= length + 4; k++) begin
        fork
          if (read == 0)
            axi_write(REG_NODE_ID, 32'h5000_0000 + k, resp);
          else
            axi_read(REG_BLOCK_ID, value, resp);
          begin
            @(posedge clk_core iff (axi_awvalid || axi_arvalid));
            repeat (k) @(posedge clk_core);
            core_reset_pulse();
          end
        join
        if (read == 0) begin
          if (resp !== 2'b00 && resp !== 2'b10)
            fail($sformatf("write met by a core reset %0d cycles in: response %b", k, resp));
          read_reg(REG_NODE_ID, value);
          if (resp === 2'b10 && value !== 0)
            fail($sformatf("write answered SLVERR %0d cycles in, NODE_ID %08x after the reset", k, value));
          if (resp === 2'b00 && value !== 0 && value !== 32'h5000_0000 + k)
            fail($sformatf("write answered OKAY %0d cycles in, NODE_ID %08x", k, value));
        end else begin
          if (!(resp === 2'b00 && value === BLOCK_ID_VALUE) && !(resp === 2'b10 && value === 0))
            fail($sformatf("read met by a core reset %0d cycles in: response %b data %08x", k, resp, value));
        end
        expect_reg(REG_BLOCK_ID, BLOCK_ID_VALUE, '1, "access after the core reset");
      end
  endtask

  // Steps of the reset runs
  task automatic read_block_id(string what);
    expect_reg(REG_BLOCK_ID, BLOCK_ID_VALUE, '1, what);
  endtask

  function automatic void random_traffic(int count);
    tb_packet packet;
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < count; n++) begin
        if (n % 5 == 4) begin
          packet = new();
          make_plain_packet(packet, $urandom_range(60, 400));
          add_packet(p, packet);
        end else
          plan[p].push_back(new_packet(p, $urandom_range(100, 600), bitmap_of_words($urandom_range(1, 12)),
                                       n % 2 == 1, $urandom_range(5, 15)));
      end
  endfunction

  task automatic hold_all(bit value);
    for (int p = 0; p < 8; p++)
      hold_beats[p] = value;
  endtask

  // Each reset alone in mid-traffic, then all three
  task automatic run_resets();
    logic [1:0] resp;
    logic [31:0] value;
    int falls [8];
    longint start;

    configure(default_config());
    for (int p = 0; p < 8; p++) begin
      stall_percent[p] = 10;
      idle_percent[p] = 5;
    end
    random_traffic(40);
    repeat (300) @(posedge clk_core);

    // AXI reset under a read, then an access at once
    falls = link_falls;
    fork
      axi_read(REG_BLOCK_ID, value, resp);
      begin
        @(posedge axi_aclk iff axi_arvalid);
        axi_reset_pulse();
      end
    join
    read_block_id("first access after the AXI reset");
    expect_reg(REG_NODE_ID, config_now.node_id, '1, "NODE_ID kept over the AXI reset");
    for (int p = 0; p < 8; p++)
      if (link_falls[p] != falls[p])
        fail($sformatf("port %0d: link fell in an AXI reset", p));

    // time-of-day reset
    tod_reset_pulse();
    read_block_id("first access after the time-of-day reset");
    repeat (10) @(posedge clk_tod);
    tod_load(64'h0000_0000_1000_0000 + 64'(cycle));
    repeat (60) @(posedge clk_core);
    check_timestamp("load after the time-of-day reset");
    for (int p = 0; p < 8; p++)
      if (link_falls[p] != falls[p])
        fail($sformatf("port %0d: link fell in a time-of-day reset", p));

    // core reset in traffic
    hold_all(1);
    core_reset_pulse();
    read_block_id("first access after the core reset");
    wait_links_up();
    configure(default_config());
    hold_all(0);
    for (int p = 0; p < 8; p++)
      if (link_falls[p] != falls[p] + 1)
        fail($sformatf("port %0d: link fell %0d times in a core reset", p, link_falls[p] - falls[p]));
    random_traffic(20);
    repeat (400) @(posedge clk_core);

    // all three, with an access outstanding
    hold_all(1);
    fork
      axi_read(REG_NODE_ID, value, resp);
      begin
        @(posedge axi_aclk iff axi_arvalid);
        #(0.2);
        rst_core_n = 0;
        rst_tod_n = 0;
        rst_axi_n = 0;
        config_now = reset_config();
        repeat (16) @(posedge clk_core);
        repeat (4) @(posedge clk_tod);
        #(0.1);
        rst_core_n = 1;
        rst_tod_n = 1;
        ts_anchor_cycle = cycle;
        ts_anchor_ns = 0;
        ts_step_ns = step_of(TS_INCREMENT_RESET);
        ts_tolerance_ns = 16.0;
        repeat (8) @(posedge axi_aclk);
        #(0.1);
        rst_axi_n = 1;
      end
    join
    read_block_id("first access after all three resets");
    expect_reg(REG_NODE_ID, 0, '1, "NODE_ID after all three resets");
    wait_links_up();
    configure(default_config());
    hold_all(0);
    random_traffic(20);
    wait_drained();
    check_credits_idle();
    check_counters();
  endtask

  // Time of day: loads, increment, loads counter, records, same value in every slice
  task automatic run_tod();
    logic [31:0] first;
    logic [31:0] second;
    real step;
    longint start;
    bit [63:0] egress [8];
    bit [31:0] increments [3] = '{32'h0100_0000, 32'h0280_0000, TS_INCREMENT_RESET};
    bit [31:0] increment;
    tb_packet packet;

    configure(default_config());
    check_timestamp("timestamp from the core reset");

    // loads
    tod_load(64'h0000_0001_0000_0000);
    repeat (60) @(posedge clk_core);
    check_timestamp("after a load");
    expect_reg(REG_TOD_LOADS, 1, '1, "TOD_LOADS after one load");
    for (int n = 0; n < 4; n++) begin
      repeat (10) @(posedge clk_tod);
      tod_load(64'h0000_0002_0000_0000 + 64'(n) * 64'h1_0000_0000 + 64'($urandom));
      repeat (40) @(posedge clk_core);
      check_timestamp($sformatf("after load %0d", n + 2));
    end
    expect_reg(REG_TOD_LOADS, 5, '1, "TOD_LOADS after five loads");
    write_reg(REG_TOD_LOADS, 32'h1234);
    expect_reg(REG_TOD_LOADS, 0, '1, "TOD_LOADS after a write");

    // increment, within 1 ns over 2000 cycles between two reads
    foreach (increments[k]) begin
      increment = increments[k];
      write_reg(REG_TS_INCREMENT, increment);
      repeat (20) @(posedge clk_core);
      read_reg(REG_TS_LO, first);
      start = read_address_cycle;
      repeat (2000) @(posedge clk_core);
      read_reg(REG_TS_LO, second);
      step = real'(read_address_cycle - start) * step_of(increment);
      if (real'(second - first) <= step - 1.0 || real'(second - first) >= step + 1.0)
        fail($sformatf("TS_INCREMENT %08x: timestamp advanced %0d ns in %0d cycles, expected %0.3f ns", increment,
                       second - first, read_address_cycle - start, step));
      ts_anchor_ns = ts_at(cycle);
      ts_anchor_cycle = cycle;
      ts_step_ns = step_of(increment);
      ts_tolerance_ns = 40.0;
      ts_known = 0;
    end
    tod_load(64'h0000_0010_0000_0000);
    repeat (60) @(posedge clk_core);
    check_timestamp("after a load at the reset increment");

    // same timestamp in every slice: one packet on each port in the same cycle
    hold_all(1);
    for (int p = 0; p < 8; p++) begin
      packet = new_packet(p, 200, 16'h2400);
      plan[p].push_back(packet);
    end
    repeat (40) @(posedge clk_core);
    hold_all(0);
    wait_drained();
    for (int p = 0; p < 8; p++) begin
      packet = plan[p][plan[p].size()-1];
      egress[p] = last_egress[p];
      if (egress[p] !== egress[0])
        fail($sformatf("port %0d egress timestamp %016x, port 0 %016x", p, egress[p], egress[0]));
    end

    // records with timestamps around a load
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 20; n++)
        plan[p].push_back(new_packet(p, 128 + 17 * n, n % 2 ? 16'h2400 : LONGEST_BITMAP, n % 3 == 0));
    repeat (200) @(posedge clk_core);
    tod_load(64'h0000_0020_0000_0000);
    wait_drained();
    check_counters();
  endtask

  // Kinds: 0 plain, 1 hop exceeded, 2 unsupported, 3 other UDP port, 4 inserted.
  // Port 7 has INSERT_ENABLE low in heads_held, so its INT packets pass unchanged.
  function automatic tb_packet kind_packet(int p, int kind, int length);
    tb_packet packet;
    int_options options;
    options = new();
    options.vlan = $urandom_range(0, 1);
    options.ihl = $urandom_range(5, 8);
    options.bitmap = bitmap_of_words($urandom_range(1, RECORD_WORDS));
    case (kind)
      0: begin
        packet = new();
        make_plain_packet(packet, length);
      end
      1: options.rhc = 0;
      2: options.bitmap = ALL_BITS_BITMAP;
      3: options.udp_port = 16'h4321;
      default: ;
    endcase
    if (kind != 0) begin
      packet = new();
      if (length < (options.vlan ? 18 : 14) + 4 * options.ihl + 24)
        length = (options.vlan ? 18 : 14) + 4 * options.ihl + 24;
      make_int_packet(packet, length, options);
    end
    packet.group = -1;
    add_packet(p, packet);
    return packet;
  endfunction

  task automatic wait_inputs_quiet();
    int quiet;
    int sent;
    int last;
    quiet = 0;
    last = -1;
    while (quiet < 40) begin
      @(posedge clk_core);
      sent = 0;
      for (int p = 0; p < 8; p++)
        sent += beats_sent[p];
      quiet = sent == last ? quiet + 1 : 0;
      last = sent;
    end
  endtask

  // Credit hold against heads that wait for metadata
  task automatic heads_held();
    tb_config settings;
    int heads;

    settings = default_config();
    settings.insert_enable[7] = 0;
    configure(settings);
    watch_heads = 1;

    // metadata held: exactly 8 heads of 1 to 3 beats get in
    for (int p = 0; p < 7; p++) begin
      hold_md[p] = 1;
      for (int n = 0; n < 12; n++)
        void'(kind_packet(p, 4, 60 + 64 * ((p + n) % 3) + 3 * n));
    end
    wait_inputs_quiet();
    for (int p = 0; p < 7; p++) begin
      heads = heads_waiting(p, 0);
      if (heads != HEAD_LIMIT || credits[p] != 0)
        fail($sformatf("port %0d: %0d heads in and %0d credits out with their metadata held, expected %0d and none",
                       p, heads, credits[p], HEAD_LIMIT));
      hold_md[p] = 0;
    end
    wait_drained();
    check_credits_idle();

    // mixed kinds, metadata held and let go at random
    for (int p = 0; p < 8; p++) begin
      credit_delay[p] = 1 + p % 3;
      stall_percent[p] = 15;
      for (int n = 0; n < 60; n++)
        void'(kind_packet(p, $urandom_range(0, 4), $urandom_range(60, 400)));
    end
    while (!all_drained()) begin
      @(posedge clk_core);
      for (int p = 0; p < 8; p++)
        if ($urandom_range(0, 99) < 3)
          hold_md[p] = !hold_md[p] && send_index[p] < plan[p].size();
    end
    wait_drained();
    check_credits_idle();
    check_counters();
    watch_heads = 0;
    configure(default_config());
  endtask

  // Stack head at 58 to 102, records of 1 to 9 words, the end in every word
  task automatic head_positions();
    tb_packet packet;
    int_options options;
    int head;
    int length;

    options = new();
    for (int p = 0; p < 8; p++)
      for (int vlan = 0; vlan < 2; vlan++)
        for (int ihl = 5; ihl <= 15; ihl++)
          for (int words = 1; words <= RECORD_WORDS; words++) begin
            if ($urandom_range(0, 1) == 1) begin
              packet = new();
              make_plain_packet(packet, $urandom_range(60, 140));
              packet.group = -1;
              add_packet(p, packet);
            end
            options.vlan = vlan;
            options.ihl = ihl;
            options.bitmap = bitmap_of_words(words);
            head = (vlan ? 18 : 14) + 4 * ihl + 24;
            length = head + $urandom_range(0, 130);
            packet = new();
            make_int_packet(packet, length, options);
            packet.group = -1;
            add_packet(p, packet);
          end
    wait_drained();
    check_credits_idle();
    check_counters();
  endtask

  // Loads close together: each counts once, and the last value stands
  task automatic run_tod_merge();
    bit [63:0] values [$];
    logic [31:0] loads_before;
    check_timestamp("timestamp from the core reset");
    for (int gap = 1; gap <= 8; gap++) begin
      values = '{64'h0000_0030_0000_0000 + 64'(gap), 64'h0000_0040_0000_0000 + 64'(gap) * 64'h1_0000_0000};
      tod_loads_close(values, gap);
      repeat (60) @(posedge clk_core);
      check_timestamp($sformatf("second of two loads %0d clk_tod cycles apart", gap));
      expect_reg(REG_TOD_LOADS, 2 * gap, '1, $sformatf("TOD_LOADS after %0d pairs of loads", gap));
    end

    // three loads on consecutive edges, the last two waiting together
    values = '{64'h0000_0060_0000_0000, 64'h0000_0061_0000_0000, 64'h0000_0062_0000_0000};
    tod_loads_close(values, 1);
    repeat (60) @(posedge clk_core);
    check_timestamp("last of three loads on consecutive edges");
    expect_reg(REG_TOD_LOADS, 19, '1, "TOD_LOADS after three loads on consecutive edges");

    tod_load(64'h0000_0050_0000_0000);
    repeat (60) @(posedge clk_core);
    check_timestamp("single load after the close ones");

    // tod_time moving on every clk_tod edge between and after the loads
    for (int gap = 1; gap <= 5; gap++) begin
      read_reg(REG_TOD_LOADS, loads_before);
      values = '{64'h0000_0070_0000_0000 + 64'(gap), 64'h0000_0080_0000_0000 + 64'(gap) * 64'h1_0000_0000};
      tod_loads_moving(values, gap);
      repeat (60) @(posedge clk_core);
      check_timestamp($sformatf("second of two loads %0d clk_tod cycles apart, tod_time moving", gap));
      expect_reg(REG_TOD_LOADS, loads_before + 2, '1,
                 $sformatf("TOD_LOADS after two loads %0d clk_tod cycles apart, tod_time moving", gap));
    end
  endtask

  // Loads `gap` clk_tod edges apart, with tod_time changed at every edge
  // without a load until both loads have crossed. A load that waits behind
  // a transfer must still land with the value of its own edge. The changed
  // values are the complement of the last load with noise in the low word,
  // far outside any timestamp window.
  task automatic tod_loads_moving(bit [63:0] values [$], int gap);
    bit [63:0] last;
    last = values[values.size()-1];
    @(posedge clk_tod);
    #(1.0);
    foreach (values[i]) begin
      if (i > 0)
        repeat (gap - 1) begin
          tod_valid <= 0;
          tod_time <= ~last ^ 64'($urandom);
          @(posedge clk_tod);
          #(1.0);
        end
      tod_time <= values[i];
      tod_valid <= 1;
      @(posedge clk_tod);
      #(1.0);
    end
    tod_valid <= 0;
    ts_anchor_ns = real'(last);
    ts_anchor_cycle = cycle + longint'(6.4 / period_ns) + 3;
    ts_tolerance_ns = 6.0;
    ts_wait_ns = 4 * 6.4;
    ts_known = 1;
    repeat (12) begin
      tod_time <= ~last ^ 64'($urandom);
      @(posedge clk_tod);
      #(1.0);
    end
  endtask

  // Resets in each cycle of a time-of-day transfer
  task automatic run_tod_resets();
    logic [31:0] loads_first;
    logic [31:0] loads_next;

    configure(default_config());
    for (int k = 0; k < 7; k++) begin
      fork
        tod_load(64'h0000_0003_0000_0000 + 64'(k), 0);
        begin
          @(posedge clk_tod iff tod_valid);
          repeat (k) @(posedge clk_tod);
          tod_reset_pulse();
        end
      join
      ts_known = 0;
      read_reg(REG_TOD_LOADS, loads_first);
      repeat (10) @(posedge clk_tod);
      read_reg(REG_TOD_LOADS, loads_first);
      tod_load(64'h0000_0004_0000_0000 + 64'(k) * 64'h1000_0000);
      repeat (60) @(posedge clk_core);
      check_timestamp($sformatf("load after a time-of-day reset %0d cycles into a transfer", k));
      read_reg(REG_TOD_LOADS, loads_next);
      if (loads_next != loads_first + 1)
        fail($sformatf("TOD_LOADS %0d after a load, %0d before", loads_next, loads_first));
    end
    for (int k = 0; k < 44; k++) begin
      fork
        tod_load(64'h0000_0005_0000_0000 + 64'(k), 0);
        begin
          @(posedge clk_core iff tod_valid);
          repeat (k) @(posedge clk_core);
          core_reset_pulse();
        end
      join
      ts_known = 0;
      read_reg(REG_TOD_LOADS, loads_first);
      if (loads_first > 1)
        fail($sformatf("TOD_LOADS %0d after a core reset %0d cycles into a transfer", loads_first, k));
      repeat (10) @(posedge clk_tod);
      read_reg(REG_TOD_LOADS, loads_first);
      tod_load(64'h0000_0006_0000_0000 + 64'(k) * 64'h1000_0000);
      repeat (60) @(posedge clk_core);
      check_timestamp($sformatf("load after a core reset %0d cycles into a transfer", k));
      read_reg(REG_TOD_LOADS, loads_next);
      if (loads_next != loads_first + 1)
        fail($sformatf("TOD_LOADS %0d after a load, %0d before", loads_next, loads_first));
    end

    // A load at the first or second clk_tod edge after rst_tod_n rises meets
    // the capture still in reset and is not taken. The third edge takes it.
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      read_reg(REG_TOD_LOADS, loads_first);
      tod_reset_pulse();
      if (edge_number > 1) begin
        repeat (edge_number - 1) @(posedge clk_tod);
        #(1.0);
      end
      tod_time <= 64'h0000_0007_0000_0000 + 64'(edge_number) * 64'h1000_0000;
      tod_valid <= 1;
      @(posedge clk_tod);
      #(1.0);
      tod_valid <= 0;
      ts_anchor_ns = real'(64'h0000_0007_3000_0000);
      ts_anchor_cycle = cycle + longint'(6.4 / period_ns) + 3;
      ts_tolerance_ns = 6.0;
      repeat (60) @(posedge clk_core);
      read_reg(REG_TOD_LOADS, loads_next);
      if (loads_next != loads_first + (edge_number == 3 ? 1 : 0))
        fail($sformatf("TOD_LOADS went from %0d to %0d with a load at clk_tod edge %0d after the reset",
                       loads_first, loads_next, edge_number));
    end

    // packets after the last reset
    wait_links_up();
    configure(default_config());
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 6; n++)
        plan[p].push_back(new_packet(p, 128 + 64 * n, LONGEST_BITMAP));
    wait_drained();
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_print=%d", max_print))
      max_print = 40;
    void'($urandom(seed));
    config_now = reset_config();
    for (int p = 0; p < 8; p++) begin
      credit_delay[p] = 1;
      beat_budget[p] = -1;
      packet_limit[p] = 1 << 30;
      md_limit[p] = 1 << 30;
      tx_prefix[p].push_back(0);
    end
    ts_step_ns = step_of(TS_INCREMENT_RESET);
    power_on_reset();
    case (test)
      "workload": run_workload();
      "lengths": run_lengths();
      "headers": run_headers();
      "axi": run_axi();
      "reset_credit": run_reset_credit();
      "reset_metadata": run_reset_metadata();
      "reset_axi": run_reset_axi();
      "resets": run_resets();
      "tod": run_tod();
      "tod_resets": run_tod_resets();
      "tod_merge": run_tod_merge();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
