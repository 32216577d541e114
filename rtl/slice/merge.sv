// The merge packs packets at 16-byte segments and inserts each packet's
// record at its stack head. Stage one plans where every word of the beat goes
// from the carry fill and the packet context, and rotates three sources: the
// patched header by the fill, the record by the fill plus the stack-head word
// and the tail by the fill plus the record length. Stage two picks each 16-bit
// half of every output and carry word from the carry or one of those three,
// so the carry loop is a four-way select. The carry holds up to 24 words, and
// the ring read stalls only when a record beat would not fit beside it.
module merge
  import int_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rd_valid,
  output logic                       rd_ready,
  input  logic [511:0]               rd_data,
  input  logic                       rd_eop,
  input  logic [5:0]                 rd_empty,
  input  logic                       rd_error,
  input  logic                       ctx_valid,
  output logic                       ctx_ready,
  input  pkt_ctx_t                   ctx,
  input  logic [RECORD_WORDS*32-1:0] ctx_record,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [511:0]               out_data,
  output logic                       out_sop,
  output logic [1:0]                 out_sop_segment,
  output logic                       out_eop,
  output logic [5:0]                 out_eop_byte,
  output logic                       out_error
);

  localparam int BEAT_WORDS = 16;
  localparam int CARRY_WORDS = 24;
  localparam int WINDOW_WORDS = 40;

  localparam logic [1:0] FROM_CARRY = 2'd0;
  localparam logic [1:0] FROM_HEAD = 2'd1;
  localparam logic [1:0] FROM_RECORD = 2'd2;
  localparam logic [1:0] FROM_TAIL = 2'd3;

  // Word rotation toward higher words: word q moves to word q + amount
  function automatic logic [511:0] rotate_words(input logic [511:0] value, input logic [3:0] amount);
    logic [511:0] result;
    result = amount[0] ? {value[479:0], value[511:480]} : value;
    result = amount[1] ? {result[447:0], result[511:448]} : result;
    result = amount[2] ? {result[383:0], result[511:384]} : result;
    result = amount[3] ? {result[255:0], result[511:256]} : result;
    return result;
  endfunction

  // Context queue
  logic                       next_valid;
  pkt_ctx_t                   next_ctx;
  logic [RECORD_WORDS*32-1:0] next_record;
  logic                       current_valid;
  pkt_ctx_t                   current_ctx;
  logic [RECORD_WORDS*32-1:0] current_record;
  logic                       current_free;
  logic                       release_ctx;
  pkt_ctx_t                   loaded_ctx;

  // Stage one state
  logic       packet_active;
  logic [1:0] beat_index;
  logic [5:0] fill;
  logic       record_beat;
  logic       header_beat;
  logic       patch_beat;

  // Stage two plan
  logic         plan_emit;
  logic         plan_take;
  logic         plan_record;
  logic         plan_header;
  logic [5:0]   plan_fill;
  logic [5:0]   plan_stack_position;
  logic [5:0]   plan_record_end;
  logic         plan_first;
  logic         plan_eop;
  logic [5:0]   plan_end_word;
  logic [1:0]   plan_end_byte;
  logic         plan_error;
  logic [511:0] head_words;
  logic [511:0] record_words;
  logic [511:0] tail_words;

  // Stage two state
  logic [31:0]            carry_data [CARRY_WORDS];
  logic [CARRY_WORDS-1:0] carry_sop;
  logic [CARRY_WORDS-1:0] carry_eop;
  logic [CARRY_WORDS-1:0] carry_error;
  logic [1:0]             carry_end_byte [CARRY_WORDS];

  // Context fields
  logic [3:0] stack_word;
  logic [3:0] record_length;
  logic [4:0] ip_length_word;
  logic [4:0] ip_checksum_word;
  logic [4:0] udp_word;

  assign stack_word = current_ctx.stack_head[5:2];
  assign record_length = current_ctx.insert ? current_ctx.words : 4'd0;
  assign ip_length_word = current_ctx.ip_offset[6:2] + 5'd1;
  assign ip_checksum_word = current_ctx.ip_offset[6:2] + 5'd3;
  assign udp_word = current_ctx.udp_offset[6:2];

  // Taking a beat
  logic [1:0] index;
  logic       can_take;
  logic       take;

  assign index = packet_active ? beat_index : 2'd0;

  // A record beat needs the fill at 12 words or less, so that the carry
  // never holds more than 24 words after the emitted beat.
  assign can_take = rd_valid && (packet_active || current_valid) && !(record_beat && fill > 6'd12);
  assign take = can_take && out_ready;
  assign rd_ready = take;

  // Header patch
  logic [511:0] patched;

  always_comb begin
    patched = rd_data;
    for (int i = 0; i < BEAT_WORDS; i++) begin
      logic [4:0] word;
      word = {index[0], 4'(i)};
      if (patch_beat) begin
        if (word == ip_length_word) begin
          patched[32*i +: 8] = current_ctx.ip_length[15:8];
          patched[32*i+8 +: 8] = current_ctx.ip_length[7:0];
        end
        if (word == ip_checksum_word) begin
          patched[32*i +: 8] = current_ctx.ip_checksum[15:8];
          patched[32*i+8 +: 8] = current_ctx.ip_checksum[7:0];
        end
        if (word == udp_word + 5'd1) begin
          patched[32*i+16 +: 8] = current_ctx.udp_length[15:8];
          patched[32*i+24 +: 8] = current_ctx.udp_length[7:0];
        end
        if (word == udp_word + 5'd2) begin
          patched[32*i +: 8] = current_ctx.udp_checksum[15:8];
          patched[32*i+8 +: 8] = current_ctx.udp_checksum[7:0];
          patched[32*i+24 +: 8] = current_ctx.shim_length;
        end
        if (word == udp_word + 5'd3 && current_ctx.set_e) begin
          patched[32*i+16 +: 8] = rd_data[32*i+16 +: 8] | 8'(1 << E_FLAG_BIT);
        end
        if (word == udp_word + 5'd4) begin
          patched[32*i+8 +: 8] = current_ctx.hop_count;
        end
      end
    end
  end

  // Record image, moved two bytes later so that it starts on a word
  // boundary together with the two header bytes before the stack head.
  logic [511:0] record_image;

  always_comb begin
    record_image = '0;
    for (int k = 0; k < BEAT_WORDS; k++) begin
      if (k >= 1 && k <= RECORD_WORDS) begin
        record_image[32*k +: 8] = current_record[32*(k-1)+8 +: 8];
        record_image[32*k+8 +: 8] = current_record[32*(k-1) +: 8];
      end
      if (k < RECORD_WORDS) begin
        record_image[32*k+16 +: 8] = current_record[32*k+24 +: 8];
        record_image[32*k+24 +: 8] = current_record[32*k+16 +: 8];
      end
    end
  end

  // Fill after this beat
  logic [5:0] last_byte;
  logic [5:0] added_words;
  logic [5:0] end_word;
  logic [5:0] total;
  logic       emit;
  logic [5:0] fill_next;

  assign last_byte = ~rd_empty;
  assign added_words = record_beat ? {2'b00, record_length} : 6'd0;
  assign end_word = fill + {2'b00, last_byte[5:2]} + added_words;

  assign total = rd_eop ? {end_word[5:2] + 4'd1, 2'b00} : fill + 6'd16 + added_words;

  // Without a beat, a full carry goes out, and so does the end of a packet
  // whose successor is not ready.
  always_comb begin
    if (take) begin
      emit = total[5:4] != 2'b00;
      fill_next = emit ? total - 6'd16 : total;
    end else begin
      emit = fill[5:4] != 2'b00 || (fill != 6'd0 && !packet_active);
      fill_next = emit ? fill - (fill[5:4] != 2'b00 ? 6'd16 : fill) : fill;
    end
  end

  // Beat position and class. The class of the next beat is registered from
  // the state and context it will see, which keeps the decode off the take path.
  logic       packet_active_next;
  logic [1:0] beat_index_next;
  logic [1:0] index_next;
  logic       stack_beat_next;

  assign packet_active_next = take ? !rd_eop : packet_active;
  assign beat_index_next = !take ? beat_index : (!packet_active ? 2'd1 : (beat_index == 2'd2 ? 2'd2 : beat_index + 2'd1));
  assign index_next = packet_active_next ? beat_index_next : 2'd0;
  assign stack_beat_next = loaded_ctx.stack_head[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      beat_index <= 2'd0;
      fill <= 6'd0;
      record_beat <= 1'b0;
      header_beat <= 1'b0;
      patch_beat <= 1'b0;
    end else begin
      packet_active <= packet_active_next;
      beat_index <= beat_index_next;
      if (out_ready) begin
        fill <= fill_next;
      end
      record_beat <= index_next != 2'd2 && loaded_ctx.insert && index_next[0] == stack_beat_next;
      header_beat <= index_next != 2'd2 && (loaded_ctx.insert ? index_next[0] < stack_beat_next : loaded_ctx.set_e);
      patch_beat <= index_next != 2'd2 && (loaded_ctx.insert || loaded_ctx.set_e);
    end
  end

  // Rotation amounts. Header words and records only come at a fill that is
  // a multiple of four, so the record beat needs only a two-bit adder.
  logic [1:0] head_shift;
  logic [3:0] record_shift;
  logic [3:0] tail_shift;

  assign head_shift = fill[3:2];
  assign record_shift = {fill[3:2] + stack_word[3:2], stack_word[1:0]};
  assign tail_shift = record_beat ? {fill[3:2] + current_ctx.words[3:2], current_ctx.words[1:0]} : fill[3:0];

  // Plan for stage two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_emit <= 1'b0;
      plan_take <= 1'b0;
    end else if (out_ready) begin
      plan_emit <= emit;
      plan_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      plan_fill <= fill;
      plan_record <= record_beat;
      plan_header <= header_beat;
      plan_stack_position <= fill + {2'b00, stack_word};
      plan_record_end <= fill + {2'b00, stack_word} + {2'b00, record_length};
      plan_first <= !packet_active;
      plan_eop <= rd_eop;
      plan_end_word <= end_word;
      plan_end_byte <= last_byte[1:0];
      plan_error <= rd_error;
    end
  end

  // The rotated words load whenever stage two advances, taken beat or not.
  // Stage two ignores them without plan_take, and their clock gates then
  // hang on the ready flop instead of the late take.
  always_ff @(posedge clk) begin
    if (out_ready) begin
      head_words <= rotate_words(patched, {head_shift, 2'b00});
      record_words <= rotate_words(record_image, record_shift);
      tail_words <= rotate_words(rd_data, tail_shift);
    end
  end

  // Context queue
  assign ctx_ready = !next_valid;
  assign release_ctx = take && index != 2'd2 && (rd_eop || index == 2'd1);
  assign current_free = !current_valid || release_ctx;
  assign loaded_ctx = !current_free ? current_ctx : (next_valid ? next_ctx : ctx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= next_valid || ctx_valid;
      next_valid <= 1'b0;
    end else if (ctx_valid && !next_valid) begin
      next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    current_ctx <= loaded_ctx;
    if (current_free && next_valid) begin
      current_record <= next_record;
    end else if (current_free) begin
      current_record <= ctx_record;
    end
    if (!current_free && !next_valid) begin
      next_ctx <= ctx;
      next_record <= ctx_record;
    end
  end

  // Stage two: word sources over the window
  logic [1:0] code [WINDOW_WORDS][2];

  always_comb begin
    for (int p = 0; p < WINDOW_WORDS; p++) begin
      if (!plan_take || 6'(p) < plan_fill) begin
        code[p][0] = FROM_CARRY;
        code[p][1] = FROM_CARRY;
      end else if (plan_record) begin
        if (6'(p) < plan_stack_position) begin
          code[p][0] = FROM_HEAD;
          code[p][1] = FROM_HEAD;
        end else if (6'(p) == plan_stack_position) begin
          code[p][0] = FROM_HEAD;
          code[p][1] = FROM_RECORD;
        end else if (6'(p) < plan_record_end) begin
          code[p][0] = FROM_RECORD;
          code[p][1] = FROM_RECORD;
        end else if (6'(p) == plan_record_end) begin
          code[p][0] = FROM_RECORD;
          code[p][1] = FROM_TAIL;
        end else begin
          code[p][0] = FROM_TAIL;
          code[p][1] = FROM_TAIL;
        end
      end else if (plan_header) begin
        code[p][0] = FROM_HEAD;
        code[p][1] = FROM_HEAD;
      end else begin
        code[p][0] = FROM_TAIL;
        code[p][1] = FROM_TAIL;
      end
    end
  end

  // Output beat
  always_comb begin
    for (int i = 0; i < BEAT_WORDS; i++) begin
      for (int h = 0; h < 2; h++) begin
        case (code[i][h])
          FROM_CARRY:  out_data[32*i+16*h +: 16] = carry_data[i][16*h +: 16];
          FROM_HEAD:   out_data[32*i+16*h +: 16] = head_words[32*i+16*h +: 16];
          FROM_RECORD: out_data[32*i+16*h +: 16] = record_words[32*i+16*h +: 16];
          default:     out_data[32*i+16*h +: 16] = tail_words[32*i+16*h +: 16];
        endcase
      end
    end
  end

  assign out_valid = plan_emit;

  // Carry words
  always_ff @(posedge clk) begin
    if (out_ready) begin
      for (int j = 0; j < CARRY_WORDS; j++) begin
        for (int h = 0; h < 2; h++) begin
          logic [1:0] source;
          source = plan_emit ? code[j+16][h] : code[j][h];
          case (source)
            FROM_CARRY: begin
              if (plan_emit && j < CARRY_WORDS - BEAT_WORDS) begin
                carry_data[j][16*h +: 16] <= carry_data[j+16][16*h +: 16];
              end
            end
            FROM_HEAD:   carry_data[j][16*h +: 16] <= head_words[32*(j%16)+16*h +: 16];
            FROM_RECORD: carry_data[j][16*h +: 16] <= record_words[32*(j%16)+16*h +: 16];
            default:     carry_data[j][16*h +: 16] <= tail_words[32*(j%16)+16*h +: 16];
          endcase
        end
      end
    end
  end

  // Packet boundaries over the window
  logic [WINDOW_WORDS-1:0] window_sop;
  logic [WINDOW_WORDS-1:0] window_eop;
  logic [WINDOW_WORDS-1:0] window_error;
  logic [1:0]              window_end_byte [WINDOW_WORDS];

  always_comb begin
    for (int p = 0; p < WINDOW_WORDS; p++) begin
      logic new_start;
      logic new_end;
      new_start = plan_take && plan_first && plan_fill == 6'(p);
      new_end = plan_take && plan_eop && plan_end_word == 6'(p);
      window_sop[p] = new_start || (p < CARRY_WORDS && carry_sop[p % CARRY_WORDS]);
      window_eop[p] = new_end || (p < CARRY_WORDS && carry_eop[p % CARRY_WORDS]);
      if (new_end) begin
        window_error[p] = plan_error;
        window_end_byte[p] = plan_end_byte;
      end else begin
        window_error[p] = p < CARRY_WORDS && carry_error[p % CARRY_WORDS];
        window_end_byte[p] = p < CARRY_WORDS ? carry_end_byte[p % CARRY_WORDS] : 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_sop <= '0;
      carry_eop <= '0;
    end else if (out_ready) begin
      for (int j = 0; j < CARRY_WORDS; j++) begin
        carry_sop[j] <= plan_emit ? window_sop[j+16] : window_sop[j];
        carry_eop[j] <= plan_emit ? window_eop[j+16] : window_eop[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      for (int j = 0; j < CARRY_WORDS; j++) begin
        carry_error[j] <= plan_emit ? window_error[j+16] : window_error[j];
        carry_end_byte[j] <= plan_emit ? window_end_byte[j+16] : window_end_byte[j];
      end
    end
  end

  // Flags of the output beat. The minimum packet length leaves at most one
  // start and one end in a beat.
  always_comb begin
    out_sop = 1'b0;
    out_sop_segment = 2'd0;
    out_eop = 1'b0;
    out_eop_byte = 6'd0;
    out_error = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (window_sop[4*s]) begin
        out_sop = 1'b1;
        out_sop_segment = out_sop_segment | 2'(s);
      end
    end
    for (int p = 0; p < BEAT_WORDS; p++) begin
      if (window_eop[p]) begin
        out_eop = 1'b1;
        out_eop_byte = out_eop_byte | {4'(p), window_end_byte[p]};
        out_error = out_error | window_error[p];
      end
    end
  end

endmodule
