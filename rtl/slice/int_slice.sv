// Slice partition for one 400GbE port
module int_slice
  import int_slice_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [511:0] pkt_in_data,
  input  logic         pkt_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pkt_in_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pkt_in_eop,
  input  logic [5:0]   pkt_in_empty,
  input  logic         pkt_in_error,
  output logic         pkt_in_credit,
  output logic         pkt_in_link,

  output logic [511:0] pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic         pkt_out_sop,
  output logic [1:0]   pkt_out_sop_segment,
  output logic         pkt_out_eop,
  output logic [5:0]   pkt_out_eop_byte,
  output logic         pkt_out_error,
  output logic         pkt_out_link,

  input  logic [191:0] md_data,
  input  logic         md_valid,
  output logic         md_ready,

  input  logic [63:0]  ts_ns,

  input  logic [31:0]  cfg_node_id,
  input  logic [15:0]  cfg_udp_port,
  input  logic         cfg_insert_enable,
  input  logic [15:0]  cfg_port_id_l1,
  input  logic [31:0]  cfg_port_id_l2,
  input  logic [31:0]  tx_util,
  output logic [6:0]   tx_bytes,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                       rst_n;

  logic                       wr_valid;
  logic [511:0]               wr_data;
  logic                       wr_eop;
  logic [5:0]                 wr_empty;
  logic                       wr_error;
  logic                       ring_freed;
  logic                       overflow;

  logic                       rd_valid;
  logic                       rd_ready;
  logic [511:0]               rd_data;
  logic                       rd_eop;
  logic [5:0]                 rd_empty;
  logic                       rd_error;

  logic                       desc_valid;
  logic                       desc_int;
  pkt_desc_t                  desc;
  logic                       desc_ready;
  logic [3:0]                 headers_held;
  logic                       header_leaving;

  logic                       md_head_valid;
  logic [175:0]               md_head;
  logic                       md_head_ready;

  logic                       first_load;
  logic                       second_load;
  logic [41:0]                stage_record_sum;

  logic                       ctx_valid;
  logic                       ctx_ready;
  pkt_ctx_t                   ctx;
  logic [RECORD_WORDS*32-1:0] ctx_record;

  logic                       merged_valid;
  logic                       merged_ready;
  logic [511:0]               merged_data;
  logic                       merged_sop;
  logic [1:0]                 merged_sop_segment;
  logic                       merged_eop;
  logic [5:0]                 merged_eop_byte;
  logic                       merged_error;

  logic                       count_inserted;
  logic                       count_hop_exceeded;
  logic                       count_unsupported;

  // Local reset and output link
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pkt_out_link <= 1'b0;
    end else begin
      pkt_out_link <= 1'b1;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Input half
  pkt_in_stage u_pkt_in_stage (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_eop     (pkt_in_eop),
    .pkt_in_empty   (pkt_in_empty),
    .pkt_in_error   (pkt_in_error),
    .pkt_in_credit  (pkt_in_credit),
    .pkt_in_link    (pkt_in_link),
    .ring_freed     (ring_freed),
    .headers_held   (headers_held),
    .header_leaving (header_leaving),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_eop         (wr_eop),
    .wr_empty       (wr_empty),
    .wr_error       (wr_error),
    .overflow       (overflow)
  );

  hdr_parser u_hdr_parser (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .beat_valid        (wr_valid),
    .beat_data         (wr_data),
    .beat_eop          (wr_eop),
    .beat_empty        (wr_empty),
    .cfg_udp_port      (cfg_udp_port),
    .cfg_insert_enable (cfg_insert_enable),
    .desc_valid        (desc_valid),
    .desc_int          (desc_int),
    .desc              (desc),
    .desc_ready        (desc_ready),
    .headers_held      (headers_held),
    .count_unsupported (count_unsupported)
  );

  assign header_leaving = desc_valid & desc_int & desc_ready;

  md_queue u_md_queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .md_data    (md_data),
    .md_valid   (md_valid),
    .md_ready   (md_ready),
    .head_valid (md_head_valid),
    .head_data  (md_head),
    .head_ready (md_head_ready)
  );

  record_builder u_record_builder (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .desc_valid         (desc_valid),
    .desc               (desc),
    .desc_ready         (desc_ready),
    .md_valid           (md_head_valid),
    .md_word            (md_head),
    .md_ready           (md_head_ready),
    .ts_ns              (ts_ns),
    .cfg_node_id        (cfg_node_id),
    .cfg_port_id_l1     (cfg_port_id_l1),
    .cfg_port_id_l2     (cfg_port_id_l2),
    .tx_util            (tx_util),
    .first_load         (first_load),
    .second_load        (second_load),
    .stage_record_sum   (stage_record_sum),
    .ctx_valid          (ctx_valid),
    .ctx_ready          (ctx_ready),
    .ctx_record         (ctx_record)
  );

  hdr_update u_hdr_update (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .first_load         (first_load),
    .desc_int           (desc_int),
    .desc               (desc),
    .second_load        (second_load),
    .stage_record_sum   (stage_record_sum),
    .ctx                (ctx),
    .count_inserted     (count_inserted),
    .count_hop_exceeded (count_hop_exceeded)
  );

  // Output half
  head_buffer u_head_buffer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_eop     (wr_eop),
    .wr_empty   (wr_empty),
    .wr_error   (wr_error),
    .ring_freed (ring_freed),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_data    (rd_data),
    .rd_eop     (rd_eop),
    .rd_empty   (rd_empty),
    .rd_error   (rd_error)
  );

  merge u_merge (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rd_valid        (rd_valid),
    .rd_ready        (rd_ready),
    .rd_data         (rd_data),
    .rd_eop          (rd_eop),
    .rd_empty        (rd_empty),
    .rd_error        (rd_error),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx             (ctx),
    .ctx_record      (ctx_record),
    .out_valid       (merged_valid),
    .out_ready       (merged_ready),
    .out_data        (merged_data),
    .out_sop         (merged_sop),
    .out_sop_segment (merged_sop_segment),
    .out_eop         (merged_eop),
    .out_eop_byte    (merged_eop_byte),
    .out_error       (merged_error)
  );

  pkt_out_stage u_pkt_out_stage (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .in_valid            (merged_valid),
    .in_ready            (merged_ready),
    .in_data             (merged_data),
    .in_sop              (merged_sop),
    .in_sop_segment      (merged_sop_segment),
    .in_eop              (merged_eop),
    .in_eop_byte         (merged_eop_byte),
    .in_error            (merged_error),
    .pkt_out_data        (pkt_out_data),
    .pkt_out_valid       (pkt_out_valid),
    .pkt_out_ready       (pkt_out_ready),
    .pkt_out_sop         (pkt_out_sop),
    .pkt_out_sop_segment (pkt_out_sop_segment),
    .pkt_out_eop         (pkt_out_eop),
    .pkt_out_eop_byte    (pkt_out_eop_byte),
    .pkt_out_error       (pkt_out_error),
    .tx_bytes            (tx_bytes)
  );

  // Counters
  slice_counters u_slice_counters (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .count_rx_packet    (wr_valid & wr_eop),
    .count_errored      (wr_valid & wr_eop & wr_error),
    .count_overflow     (overflow),
    .count_inserted     (count_inserted),
    .count_hop_exceeded (count_hop_exceeded),
    .count_unsupported  (count_unsupported),
    .tx_bytes           (tx_bytes),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack)
  );

endmodule
