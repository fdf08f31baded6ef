`timescale 1ns/1ps

package rtr_bench_packet_pkg;

  localparam int LOCAL = 6;
  localparam logic [7:0] TAG_MARK = 8'hA5;

  typedef logic [31:0] word_queue_t[$];

  function automatic bit crc_good(input word_queue_t words);
    if (words.size() < 2)
      return 0;
    return crc32(words, words.size() - 1) == words[words.size() - 1];
  endfunction

  function automatic bit crc_inverted(input word_queue_t words);
    if (words.size() < 2)
      return 0;
    return ~crc32(words, words.size() - 1) == words[words.size() - 1];
  endfunction

  // coordinates
  function automatic int signed5(input logic [4:0] value);
    return value[4] ? int'(value) - 32 : int'(value);
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int distance(input int x, input int y, input int z);
    int d;
    d = absolute(x);
    if (absolute(y) > d)
      d = absolute(y);
    if (absolute(z) > d)
      d = absolute(z);
    return d;
  endfunction

  class bench_packet;
    int tag;
    int vc;
    logic [31:0] words[$];
    // faults applied to the copies a sender makes
    int corrupt_copies;
    bit bad_length;
    int truncate_after;
    // a packet of the other channel sent after word embed_after of this one
    bench_packet embed;
    int embed_after;

    function new(int tag_value);
      tag = tag_value;
      vc = 0;
      corrupt_copies = 0;
      bad_length = 0;
      truncate_after = 0;
      embed = null;
      embed_after = -1;
    endfunction

    function logic [14:0] destination();
      return words[0][14:0];
    endfunction

    function logic [14:0] sender();
      return words[0][30:16];
    endfunction


    // copy as sent on a link: sequence bit set and crc regenerated
    function word_queue_t copy(bit sequence_bit);
      word_queue_t result;
      int last;
      result = words;
      last = result.size() - 1;
      result[0][31] = sequence_bit;
      result[last] = crc32(result, last);
      if (corrupt_copies > 0) begin
        result[2 + (tag % (last - 2))] ^= 32'h0001_0000;
        corrupt_copies--;
      end
      return result;
    endfunction
  endclass

  // a copy sent and not yet answered
  class sent_copy;
    bench_packet packet;
    bit sequence_bit;
    bit bad;
    bit complete;
    real start_ns;
    real end_ns;

    function new(bench_packet packet_value, bit sequence_start, bit bad_value, real start_value);
      packet = packet_value;
      sequence_bit = sequence_start;
      bad = bad_value;
      complete = 0;
      start_ns = start_value;
      end_ns = 0.0;
    endfunction
  endclass

  function automatic int tag_of(input word_queue_t words);
    if (words.size() < 3 || words[2][31:24] != TAG_MARK)
      return -1;
    return int'(words[2][23:0]);
  endfunction

  // out of line, so that the bench does not inline them at every call
  class bench_math;

    static function void port_vector(input int port, output int x, output int y, output int z);
      case (port)
        0: begin x = 1; y = -1; z = 0; end
        1: begin x = 0; y = 1; z = -1; end
        2: begin x = -1; y = 0; z = 1; end
        3: begin x = -1; y = 1; z = 0; end
        4: begin x = 0; y = -1; z = 1; end
        default: begin x = 1; y = 0; z = -1; end
      endcase
    endfunction

    static function void wrap_vector(input int i, input int r, output int x, output int y, output int z);
      case (i)
        0: begin x = 2 * r + 1; y = -r; z = -r - 1; end
        1: begin x = r + 1; y = -2 * r - 1; z = r; end
        2: begin x = -r; y = -r - 1; z = 2 * r + 1; end
        3: begin x = -2 * r - 1; y = r; z = r + 1; end
        4: begin x = -r - 1; y = 2 * r + 1; z = -r; end
        default: begin x = r; y = r + 1; z = -2 * r - 1; end
      endcase
    endfunction

    static function logic [14:0] pack_node(input int x, input int y, input int z);
      logic [4:0] px, py, pz;
      px = x[4:0];
      py = y[4:0];
      pz = z[4:0];
      return {pz, py, px};
    endfunction

    static function logic [14:0] node_beyond(input int port, input int steps);
      int x, y, z;
      port_vector(port, x, y, z);
      return pack_node(steps * x, steps * y, steps * z);
    endfunction

    static function logic [31:0] payload_word(input int tag, input int index);
      logic [31:0] value;
      value = 32'h9E37_79B9 * (tag + 1) + 32'h85EB_CA6B * (index + 7);
      return value ^ (value >> 15);
    endfunction

    static function logic [14:0] random_node(input int r);
      int x, y, z, low, high;
      x = int'($urandom % (2 * r + 1)) - r;
      low = -r > -x - r ? -r : -x - r;
      high = r < -x + r ? r : -x + r;
      y = low + int'($urandom % (high - low + 1));
      z = -x - y;
      return pack_node(x, y, z);
    endfunction

    static function logic [31:0] crc32(input word_queue_t words, input int count);
      logic [31:0] crc;
      logic feedback;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++)
        for (int b = 0; b < 32; b++) begin
          feedback = words[i][b] ^ crc[0];
          crc = crc >> 1;
          if (feedback)
            crc = crc ^ 32'hEDB8_8320;
        end
      return ~crc;
    endfunction

    static function bit reduce(input int r, inout int dx, inout int dy, inout int dz);
      int mx, my, mz;
      if (distance(dx, dy, dz) <= r)
        return 1;
      for (int i = 0; i < 6; i++) begin
        wrap_vector(i, r, mx, my, mz);
        if (distance(dx - mx, dy - my, dz - mz) <= r) begin
          dx = dx - mx;
          dy = dy - my;
          dz = dz - mz;
          return 1;
        end
      end
      return 0;
    endfunction

    static function void route_sets(input int sx, input int sy, input int sz, input int r,
                                       input logic [14:0] destination,
                                       output bit legal, output int hops,
                                       output logic [6:0] best, output logic [6:0] nofar);
      int dx, dy, dz, ex, ey, ez, d;
      dx = signed5(destination[4:0]) - sx;
      dy = signed5(destination[9:5]) - sy;
      dz = signed5(destination[14:10]) - sz;
      best = '0;
      nofar = '0;
      hops = 0;
      legal = reduce(r, dx, dy, dz);
      if (!legal)
        return;
      hops = distance(dx, dy, dz);
      if (hops == 0) begin
        best[LOCAL] = 1'b1;
        return;
      end
      for (int p = 0; p < 6; p++) begin
        port_vector(p, ex, ey, ez);
        d = distance(dx - ex, dy - ey, dz - ez);
        if (d == hops - 1)
          best[p] = 1'b1;
        else if (d == hops)
          nofar[p] = 1'b1;
      end
    endfunction

    static function bench_packet make_packet(input int tag, input int vc, input logic [14:0] destination,
                                                input logic [14:0] sender, input int length,
                                                input int credits = 0, input int hop_limit = 31,
                                                input bit eject = 0, input bit suspect = 0);
      bench_packet packet;
      logic [31:0] word;
      logic [31:0] reserved;
      reserved = payload_word(tag, 1);
      packet = new(tag);
      packet.vc = vc;
      word = '0;
      word[14:0] = destination;
      word[15] = vc[0];
      word[30:16] = sender;
      packet.words.push_back(word);
      word = '0;
      word[5:0] = length[5:0];
      word[9:6] = credits[3:0];
      word[14:10] = hop_limit[4:0];
      word[15] = eject;
      word[16] = suspect;
      word[31:17] = reserved[31:17];
      packet.words.push_back(word);
      packet.words.push_back({TAG_MARK, tag[23:0]});
      for (int k = 3; k < length - 1; k++)
        packet.words.push_back(payload_word(tag, k));
      packet.words.push_back(32'h0);
      packet.words[length - 1] = crc32(packet.words, length - 1);
      return packet;
    endfunction

    static function void set_length_field(input bench_packet packet, input int value);
      int last;
      last = packet.words.size() - 1;
      packet.words[1][5:0] = value[5:0];
      packet.words[last] = crc32(packet.words, last);
      packet.bad_length = 1;
    endfunction

  endclass

  function automatic logic [31:0] crc32(input word_queue_t words, input int count);
    return bench_math::crc32(words, count);
  endfunction

  function automatic bit reduce(input int r, inout int dx, inout int dy, inout int dz);
    return bench_math::reduce(r, dx, dy, dz);
  endfunction

  function automatic void route_sets(input int sx, input int sy, input int sz, input int r,
                                     input logic [14:0] destination,
                                     output bit legal, output int hops,
                                     output logic [6:0] best, output logic [6:0] nofar);
    bench_math::route_sets(sx, sy, sz, r, destination, legal, hops, best, nofar);
  endfunction

  function automatic bench_packet make_packet(input int tag, input int vc, input logic [14:0] destination,
                                              input logic [14:0] sender, input int length,
                                              input int credits = 0, input int hop_limit = 31,
                                              input bit eject = 0, input bit suspect = 0);
    return bench_math::make_packet(tag, vc, destination, sender, length, credits, hop_limit, eject, suspect);
  endfunction

  function automatic void set_length_field(input bench_packet packet, input int value);
    bench_math::set_length_field(packet, value);
  endfunction

  function automatic void port_vector(input int port, output int x, output int y, output int z);
    bench_math::port_vector(port, x, y, z);
  endfunction

  function automatic void wrap_vector(input int i, input int r, output int x, output int y, output int z);
    bench_math::wrap_vector(i, r, x, y, z);
  endfunction

  function automatic logic [14:0] pack_node(input int x, input int y, input int z);
    return bench_math::pack_node(x, y, z);
  endfunction

  function automatic logic [14:0] node_beyond(input int port, input int steps);
    return bench_math::node_beyond(port, steps);
  endfunction

  function automatic logic [31:0] payload_word(input int tag, input int index);
    return bench_math::payload_word(tag, index);
  endfunction

  function automatic logic [14:0] random_node(input int r);
    return bench_math::random_node(r);
  endfunction

endpackage
