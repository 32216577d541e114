// Record builder, two stages toward the merge. A descriptor and a metadata
// word are taken together when the first stage is free, which happens for
// every packet, INT or not. The first stage gathers the fields that the
// bitmap selects into record words and sums the record for the UDP
// checksum. The second stage is the context register that the merge reads.
module record_builder
  import int_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         desc_valid,
  input  pkt_desc_t                    desc,
  output logic                         desc_ready,

  input  logic                         md_valid,
  input  logic [175:0]                 md_word,
  output logic                         md_ready,

  input  logic [63:0]                  ts_ns,
  input  logic [31:0]                  cfg_node_id,
  input  logic [15:0]                  cfg_port_id_l1,
  input  logic [31:0]                  cfg_port_id_l2,
  input  logic [31:0]                  tx_util,

  output logic                         first_load,
  output logic                         second_load,
  output logic [41:0]                  stage_record_sum,

  output logic                         ctx_valid,
  input  logic                         ctx_ready,
  output logic [RECORD_WORDS*32-1:0]   ctx_record
);

  localparam int FIELDS = 12;

  logic [63:0]                ts_reg;
  logic [31:0]                node_id;
  logic [15:0]                port_id_l1;
  logic [31:0]                port_id_l2;
  logic [31:0]                util;
  logic                       stage_valid;
  logic [RECORD_WORDS*32-1:0] stage_record;

  logic [FIELDS-1:0]          present;
  logic [3:0]                 shift [FIELDS];
  logic [31:0]                field [FIELDS];
  logic [RECORD_WORDS*32-1:0] record;
  logic [41:0]                record_sum;

  // Timestamp at the pins
  always_ff @(posedge clk) begin
    ts_reg <= ts_ns;
  end

  // Configuration fields are registered here, which keeps the input delay
  // of the north pins off the record sum. They are static between register
  // writes, so the extra cycle is not seen.
  always_ff @(posedge clk) begin
    node_id    <= cfg_node_id;
    port_id_l1 <= cfg_port_id_l1;
    port_id_l2 <= cfg_port_id_l2;
    util       <= tx_util;
  end

  // Pipeline control
  assign second_load = stage_valid & (~ctx_valid | ctx_ready);
  assign first_load  = desc_valid & md_valid & (~stage_valid | second_load);
  assign desc_ready  = first_load;
  assign md_ready    = first_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      ctx_valid   <= 1'b0;
    end else begin
      if (first_load) begin
        stage_valid <= 1'b1;
      end else if (second_load) begin
        stage_valid <= 1'b0;
      end
      if (second_load) begin
        ctx_valid <= 1'b1;
      end else if (ctx_ready) begin
        ctx_valid <= 1'b0;
      end
    end
  end

  // Fields present, and how many words each moves down in the record
  always_comb begin
    logic [8:0] instr;
    logic [3:0] absent;
    instr   = desc.instructions;
    present = {instr[8], instr[7], instr[6], instr[6], instr[5], instr[5],
               instr[4], instr[4], instr[3], instr[2], instr[1], instr[0]};
    absent = 4'd0;
    for (int j = 0; j < FIELDS; j++) begin
      shift[j] = absent;
      absent   = absent + {3'd0, ~present[j]};
    end
  end

  // Record fields in bitmap order
  always_comb begin
    field[0]  = node_id;
    field[1]  = {md_word[79:64], port_id_l1};
    field[2]  = ts_reg[31:0] - md_word[143:112];
    field[3]  = {md_word[63:56], md_word[55:32]};
    field[4]  = md_word[175:144];
    field[5]  = md_word[143:112];
    field[6]  = ts_reg[63:32];
    field[7]  = ts_reg[31:0];
    field[8]  = md_word[111:80];
    field[9]  = port_id_l2;
    field[10] = util;
    field[11] = {md_word[31:24], md_word[23:0]};
  end

  // Field crossbar as a compaction network. Every present field moves down
  // by the number of absent words before it, one bit of that count per
  // level, lowest first, and no two fields ever meet on one word.
  always_comb begin
    logic [31:0] word  [FIELDS];
    logic        valid [FIELDS];
    logic [3:0]  count [FIELDS];
    for (int j = 0; j < FIELDS; j++) begin
      word[j]  = field[j];
      valid[j] = present[j];
      count[j] = shift[j];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < FIELDS; i++) begin
        if (i + (1 << level) < FIELDS && valid[i + (1 << level)] && count[i + (1 << level)][level]) begin
          word[i]  = word[i + (1 << level)];
          valid[i] = 1'b1;
          count[i] = count[i + (1 << level)];
        end else if (count[i][level]) begin
          valid[i] = 1'b0;
        end
      end
    end
    for (int k = 0; k < RECORD_WORDS; k++) begin
      record[32*k +: 32] = word[k];
    end
  end

  // Record sum in 16-bit halves, as two sums over the first and the last
  // six fields, which the header update adds and folds. The hop latency
  // enters as egress minus ingress timestamp in one's complement, where a
  // borrow out of 32 bits counts one, so the subtraction stays off this path.
  always_comb begin
    logic [15:0] halves [2*FIELDS];
    logic [20:0] first_half;
    logic [20:0] second_half;
    logic        borrow;
    for (int j = 0; j < FIELDS; j++) begin
      halves[2*j]   = field[j][31:16];
      halves[2*j+1] = field[j][15:0];
    end
    halves[4] = ts_reg[31:16];
    halves[5] = ts_reg[15:0];
    borrow    = ts_reg[31:0] < md_word[143:112];
    first_half  = 21'd0;
    second_half = 21'd0;
    for (int j = 0; j < FIELDS / 2; j++) begin
      if (present[j]) begin
        first_half = first_half + {5'd0, halves[2*j]} + {5'd0, halves[2*j+1]};
      end
      if (present[j + FIELDS / 2]) begin
        second_half = second_half + {5'd0, halves[2*j+FIELDS]} + {5'd0, halves[2*j+FIELDS+1]};
      end
    end
    if (present[2]) begin
      first_half = first_half + {5'd0, ~md_word[143:128]} + {5'd0, ~md_word[127:112]} + {20'd0, borrow};
    end
    record_sum = {second_half, first_half};
  end

  // First stage
  always_ff @(posedge clk) begin
    if (first_load) begin
      stage_record      <= record;
      stage_record_sum  <= record_sum;
    end
  end

  // Context register
  always_ff @(posedge clk) begin
    if (second_load) begin
      ctx_record <= stage_record;
    end
  end

endmodule
