// Packets, configuration and the INT processing that the testbench expects
package arouca_int_tb_pkg;

  localparam int RECORD_WORDS = 9;
  localparam byte unsigned E_FLAG = 8'h04;

  // bitmap bits 0 to 5 and 7, the longest record inserted, and all nine bits (12 words)
  localparam bit [15:0] LONGEST_BITMAP = 16'hFD00;
  localparam bit [15:0] ALL_BITS_BITMAP = 16'hFF80;

  typedef enum int {KIND_PASS = 0, KIND_INSERTED = 1, KIND_HOP_EXCEEDED = 2, KIND_UNSUPPORTED = 3} kind_t;

  class tb_config;
    bit [31:0] node_id;
    bit [15:0] int_udp_port;
    bit        insert_enable [8];
    bit [15:0] port_id_l1 [8];
    bit [31:0] port_id_l2 [8];

    function tb_config copy();
      copy = new();
      copy.node_id = node_id;
      copy.int_udp_port = int_udp_port;
      copy.insert_enable = insert_enable;
      copy.port_id_l1 = port_id_l1;
      copy.port_id_l2 = port_id_l2;
    endfunction
  endclass

  class tb_packet;
    byte unsigned data [$];
    bit           error;
    bit [191:0]   md;
    int           port;
    int           number;

    // workload bookkeeping
    bit  probe;
    int  group;
    bit  wait_idle;
    bit  overflow;

    // expected bytes from the model's cases, when present
    bit           has_expected;
    byte unsigned expected [$];
    int           expected_kind;

    // decision, taken with the configuration seen at the first beat
    kind_t     kind;
    int        ip;
    int        udp;
    int        shim;
    int        md_header;
    int        head;
    int        words;
    bit [15:0] bitmap;
    tb_config  config_at_entry;

    int     start_segment;
    int     ahead;
    int     metadata_ahead;
    longint first_in_cycle;
    longint first_out_cycle;
    longint eop_out_cycle;
  endclass

  // one's complement arithmetic
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'b0, total[16]};
  endfunction

  function automatic bit [15:0] get16(const ref byte unsigned data [$], input int offset);
    return {data[offset], data[offset+1]};
  endfunction

  function automatic void put16(ref byte unsigned data [$], input int offset, input bit [15:0] value);
    data[offset] = value[15:8];
    data[offset+1] = value[7:0];
  endfunction

  function automatic bit bitmap_bit(bit [15:0] bitmap, int bit_number);
    return bitmap[15-bit_number];
  endfunction

  function automatic int record_words(bit [15:0] bitmap);
    int words;
    words = 0;
    for (int b = 0; b < 9; b++)
      if (bitmap_bit(bitmap, b))
        words += (b >= 4 && b <= 6) ? 2 : 1;
    return words;
  endfunction

  // Header parse and decision
  function automatic void classify(tb_packet packet, tb_config settings);
    int length;
    bit [15:0] ethertype;
    int ihl;
    bit [15:0] total_length;

    packet.kind = KIND_PASS;
    packet.config_at_entry = settings.copy();
    length = packet.data.size();
    if (length < 34) return;
    ethertype = get16(packet.data, 12);
    packet.ip = 14;
    if (ethertype == 16'h8100) begin
      ethertype = get16(packet.data, 16);
      packet.ip = 18;
    end
    if (ethertype != 16'h0800) return;
    if (length < packet.ip + 20) return;
    ihl = packet.data[packet.ip] & 8'h0F;
    if ((packet.data[packet.ip] >> 4) != 4 || ihl < 5) return;
    if (packet.data[packet.ip+9] != 17) return;
    if ((get16(packet.data, packet.ip + 6) & 16'h3FFF) != 0) return;
    packet.udp = packet.ip + 4 * ihl;
    packet.shim = packet.udp + 8;
    packet.md_header = packet.shim + 4;
    packet.head = packet.md_header + 12;
    if (length < packet.md_header + 6) return;
    if (settings.int_udp_port == 0 || get16(packet.data, packet.udp + 2) != settings.int_udp_port) return;
    if ((packet.data[packet.shim] >> 4) != 1) return;
    if ((packet.data[packet.md_header] >> 4) != 2) return;
    if (!settings.insert_enable[packet.port]) return;

    packet.bitmap = get16(packet.data, packet.md_header + 4);
    packet.words = record_words(packet.bitmap);
    total_length = get16(packet.data, packet.ip + 2);
    if (packet.data[packet.md_header+3] == 0)
      packet.kind = KIND_HOP_EXCEEDED;
    else if ((packet.bitmap & 16'h007F) != 0
          || (packet.data[packet.md_header+2] & 8'h1F) != packet.words
          || packet.words == 0 || packet.words > RECORD_WORDS
          || packet.data[packet.shim+1] < 3
          || int'(packet.data[packet.shim+1]) + packet.words > 255
          || int'(total_length) + 4 * packet.words > 65535
          || length < packet.head)
      packet.kind = KIND_UNSUPPORTED;
    else
      packet.kind = KIND_INSERTED;
  endfunction

  // Words whose value depends on when the record is built
  class time_words;
    bit        has_hop;
    bit [31:0] hop;
    bit        has_egress;
    bit [63:0] egress;
    bit        has_util;
    bit [31:0] util;
  endclass

  function automatic bit [31:0] word_at(const ref byte unsigned data [$], input int offset);
    if (offset + 3 >= data.size()) return 0;
    return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
  endfunction

  // Expected output. Time-dependent record words are taken from `seen` and
  // returned in `times`, to be judged against the bench's own clocks.
  function automatic void expected_output(tb_packet packet, const ref byte unsigned seen [$],
                                          ref byte unsigned out [$], input time_words times);
    tb_config settings;
    bit [31:0] record [$];
    bit [63:0] ingress;
    bit [15:0] checksum;
    bit [15:0] old_word;
    bit [15:0] new_word;
    bit [15:0] total;
    bit [15:0] old_total_length;
    bit [15:0] old_udp_length;
    bit [15:0] new_udp_length;
    bit [15:0] old_shim_word;
    bit [15:0] old_hop_word;
    int size;
    int at;

    out = packet.data;
    times.has_hop = 0;
    times.has_egress = 0;
    times.has_util = 0;
    settings = packet.config_at_entry;

    if (packet.kind == KIND_HOP_EXCEEDED) begin
      old_word = get16(out, packet.md_header);
      out[packet.md_header] = out[packet.md_header] | E_FLAG;
      new_word = get16(out, packet.md_header);
      checksum = get16(out, packet.udp + 6);
      if (checksum != 0) begin
        total = ones_add(~checksum, ~old_word);
        total = ones_add(total, new_word);
        checksum = ~total;
        put16(out, packet.udp + 6, checksum == 0 ? 16'hFFFF : checksum);
      end
      return;
    end
    if (packet.kind != KIND_INSERTED) return;

    // record, time words read back from the output
    ingress = packet.md[191:128];
    at = packet.head;
    if (bitmap_bit(packet.bitmap, 0)) record.push_back(settings.node_id);
    if (bitmap_bit(packet.bitmap, 1)) record.push_back({packet.md[95:80], settings.port_id_l1[packet.port]});
    if (bitmap_bit(packet.bitmap, 2)) begin
      times.has_hop = 1;
      times.hop = word_at(seen, at + 4 * record.size());
      record.push_back(times.hop);
    end
    if (bitmap_bit(packet.bitmap, 3)) record.push_back({packet.md[79:72], packet.md[71:48]});
    if (bitmap_bit(packet.bitmap, 4)) begin
      record.push_back(ingress[63:32]);
      record.push_back(ingress[31:0]);
    end
    if (bitmap_bit(packet.bitmap, 5)) begin
      times.has_egress = 1;
      times.egress = {word_at(seen, at + 4 * record.size()), word_at(seen, at + 4 * record.size() + 4)};
      record.push_back(times.egress[63:32]);
      record.push_back(times.egress[31:0]);
    end
    if (bitmap_bit(packet.bitmap, 6)) begin
      record.push_back(packet.md[127:96]);
      record.push_back(settings.port_id_l2[packet.port]);
    end
    if (bitmap_bit(packet.bitmap, 7)) begin
      times.has_util = 1;
      times.util = word_at(seen, at + 4 * record.size());
      record.push_back(times.util);
    end
    if (bitmap_bit(packet.bitmap, 8)) record.push_back({packet.md[47:40], packet.md[39:16]});
    size = 4 * record.size();

    // IPv4 length and checksum
    old_total_length = get16(out, packet.ip + 2);
    put16(out, packet.ip + 2, old_total_length + 16'(size));
    total = ones_add(~get16(out, packet.ip + 10), ~old_total_length);
    total = ones_add(total, old_total_length + 16'(size));
    put16(out, packet.ip + 10, ~total);

    // UDP length, shim length, hop count
    old_udp_length = get16(out, packet.udp + 4);
    new_udp_length = old_udp_length + 16'(size);
    put16(out, packet.udp + 4, new_udp_length);
    old_shim_word = get16(out, packet.shim);
    out[packet.shim+1] = out[packet.shim+1] + 8'(size / 4);
    old_hop_word = get16(out, packet.md_header + 2);
    out[packet.md_header+3] = out[packet.md_header+3] - 1;

    // UDP checksum: both length fields, shim and hop words, then the record
    checksum = get16(out, packet.udp + 6);
    if (checksum != 0) begin
      total = ~checksum;
      repeat (2) begin
        total = ones_add(total, ~old_udp_length);
        total = ones_add(total, new_udp_length);
      end
      total = ones_add(total, ~old_shim_word);
      total = ones_add(total, get16(out, packet.shim));
      total = ones_add(total, ~old_hop_word);
      total = ones_add(total, get16(out, packet.md_header + 2));
      foreach (record[i]) begin
        total = ones_add(total, record[i][31:16]);
        total = ones_add(total, record[i][15:0]);
      end
      checksum = ~total;
      put16(out, packet.udp + 6, checksum == 0 ? 16'hFFFF : checksum);
    end

    // insert at the stack head
    for (int i = record.size() - 1; i >= 0; i--)
      for (int b = 0; b < 4; b++)
        out.insert(packet.head, record[i][8*b +: 8]);
  endfunction

  // Packet builders, every checksum valid
  function automatic bit [15:0] ones_sum(const ref byte unsigned data [$], input int from, input int count);
    bit [15:0] total;
    total = 0;
    for (int i = 0; i + 1 < count; i += 2)
      total = ones_add(total, {data[from+i], data[from+i+1]});
    if (count % 2 == 1)
      total = ones_add(total, {data[from+count-1], 8'h00});
    return total;
  endfunction

  function automatic void fill_checksums(ref byte unsigned data [$], input int ip, input bit zero_udp);
    int ihl;
    int udp;
    int udp_length;
    bit [15:0] total;
    ihl = data[ip] & 8'h0F;
    udp = ip + 4 * ihl;
    put16(data, ip + 10, 0);
    put16(data, ip + 10, ~ones_sum(data, ip, 4 * ihl));
    put16(data, udp + 6, 0);
    udp_length = get16(data, udp + 4);
    if (zero_udp || udp + udp_length > data.size()) return;
    total = ones_sum(data, ip + 12, 8);
    total = ones_add(total, 16'd17);
    total = ones_add(total, 16'(udp_length));
    total = ones_add(total, ones_sum(data, udp, udp_length));
    put16(data, udp + 6, ~total == 0 ? 16'hFFFF : ~total);
  endfunction

  class int_options;
    bit        vlan = 0;
    int        ihl = 5;
    bit [15:0] udp_port = 16'h1234;
    bit [15:0] bitmap = LONGEST_BITMAP;
    int        hop_ml = -1;
    byte unsigned rhc = 5;
    bit        zero_udp = 0;
  endclass

  function automatic void make_int_packet(tb_packet packet, int length, int_options options);
    int ip;
    int udp;
    packet.data.delete();
    for (int i = 0; i < length; i++)
      packet.data.push_back(8'($urandom));
    ip = options.vlan ? 18 : 14;
    if (options.vlan) put16(packet.data, 12, 16'h8100);
    put16(packet.data, ip - 2, 16'h0800);
    udp = ip + 4 * options.ihl;
    packet.data[ip] = 8'h40 | 8'(options.ihl);
    put16(packet.data, ip + 2, 16'(length - ip));
    put16(packet.data, ip + 6, 16'h4000);
    packet.data[ip+9] = 17;
    put16(packet.data, udp + 2, options.udp_port);
    put16(packet.data, udp + 4, 16'(length - udp));
    packet.data[udp+8] = 8'h10;
    packet.data[udp+9] = 8'(3 + $urandom_range(0, 3));
    packet.data[udp+12] = 8'h20;
    packet.data[udp+13] = 8'h00;
    packet.data[udp+14] = 8'(options.hop_ml < 0 ? record_words(options.bitmap) : options.hop_ml);
    packet.data[udp+15] = options.rhc;
    put16(packet.data, udp + 16, options.bitmap);
    fill_checksums(packet.data, ip, options.zero_udp);
  endfunction

  function automatic void make_plain_packet(tb_packet packet, int length);
    packet.data.delete();
    for (int i = 0; i < length; i++)
      packet.data.push_back(8'($urandom));
    put16(packet.data, 12, 16'h86DD);
  endfunction

endpackage
