`timescale 1ns/1ps

package rtr_bench_scoreboard_pkg;

  import rtr_bench_packet_pkg::*;

  int errors = 0;
  bit trace = 0;
  real core_period_ns = 7.5;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
  endfunction

  // a rule broken again and again is reported once
  bit reported[string];

  function automatic void fail_once(input string key, input string message);
    if (reported.exists(key))
      return;
    reported[key] = 1'b1;
    fail({message, " (reported once)"});
  endfunction

  function automatic void note(input string message);
    $display("note: %0.1f ns: %s", $realtime, message);
  endfunction

  // routing state of the device, as the bench has set it
  int node_x = 0;
  int node_y = 0;
  int node_z = 0;
  int radius = 5;
  logic [6:0] usable = 7'h7F;
  bit age_eject = 0;
  bit through_wire = 0;
  bit check_order = 0;

  // sender queues: 0 to 5 link models, 6 host
  bench_packet sendq[8][2][$];
  bit sender_pause[8];
  int sender_timeout_cycles[8];
  bit expect_silence[8];

  // receiver answers
  int early_nack[8];
  int late_nack[8];
  int silent[8];
  bit nack_all[8];
  int answer_hold[8];

  // model control
  bit resync_request[8];
  bit clock_run[6];
  bit model_busy[8];
  real relaxed_until_ns = 0.0;
  // the link monitors judge the device's outputs only once the first core reset has ended; before it, registers
  // start from any value (gate-level runs start from random values or all ones)
  bit monitors_armed = 1'b0;
  int host_ready_percent = 100;

  // figures and events
  real starts[8][$];
  int deroutes = 0;
  int fault_routes = 0;
  int exceptions = 0;
  int interleaves[8];
  int early_nacks_seen[8];
  int late_nacks_seen[8];
  int timeouts_seen[8];
  int delivered_count[8];
  int bad_delivered[8];

  class packet_record;
    int tag;
    int source;
    int vc;
    logic [31:0] original[$];
    logic [31:0] received[$];
    int copies;
    int accepted;
    int nacked;
    int delivered;
    int bad_copies;
    int bad_inputs;
    bit expect_bad;
    bit may_lose;
    bit may_duplicate;
    bit may_cut;
    int exit_port;
    real first_in_ns;
    real first_out_ns;
    string order_key;
    int order_index;

    function new(int tag_value);
      tag = tag_value;
      copies = 0;
      accepted = 0;
      nacked = 0;
      delivered = 0;
      bad_copies = 0;
      bad_inputs = 0;
      expect_bad = 0;
      may_lose = 0;
      may_duplicate = 0;
      may_cut = 0;
      exit_port = -1;
      first_in_ns = -1.0;
      first_out_ns = -1.0;
      order_index = 0;
    endfunction
  endclass

  packet_record records[int];
  int order_next[string];
  int order_done[string];
  bit order_broken[string];
  int next_tag = 1;

  function automatic int new_tag();
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic string order_key_of(input int source, input bench_packet packet);
    return $sformatf("%0d/%h/%h/%0d", source, packet.sender(), packet.destination(), packet.vc);
  endfunction

  // out of line, so that the bench does not inline them at every call
  class bench_scoreboard;

    static function void send(input int source, input bench_packet packet);
      packet_record record;
      record = new(packet.tag);
      record.source = source;
      record.vc = packet.vc;
      record.original = packet.words;
      record.received = packet.words;
      record.expect_bad = packet.bad_length || packet.truncate_after > 0;
      record.order_key = order_key_of(source, packet);
      if (!order_next.exists(record.order_key)) begin
        order_next[record.order_key] = 0;
        order_done[record.order_key] = -1;
        order_broken[record.order_key] = 0;
      end
      record.order_index = order_next[record.order_key];
      order_next[record.order_key]++;
      records[packet.tag] = record;
      if (packet.embed != null) begin
        record = new(packet.embed.tag);
        record.source = source;
        record.vc = packet.embed.vc;
        record.original = packet.embed.words;
        record.received = packet.embed.words;
        record.order_key = order_key_of(source, packet.embed);
        if (!order_next.exists(record.order_key)) begin
          order_next[record.order_key] = 0;
          order_done[record.order_key] = -1;
          order_broken[record.order_key] = 0;
        end
        record.order_index = order_next[record.order_key];
        order_next[record.order_key]++;
        records[packet.embed.tag] = record;
      end
      sendq[source][packet.vc].push_back(packet);
    endfunction

    static function void copy_started(input int tag, input logic [31:0] words[$], input bit bad, input real capture_ns);
      packet_record record;
      if (!records.exists(tag)) begin
        fail($sformatf("copy of unregistered packet %0d", tag));
        return;
      end
      record = records[tag];
      if (trace)
        note($sformatf("copy of packet %0d from %0d starts, %0d words, bad %0d", tag, record.source, words.size(), bad));
      record.copies++;
      record.received = words;
      if (bad)
        record.bad_inputs++;
      if (record.first_in_ns < 0.0)
        record.first_in_ns = capture_ns;
    endfunction

    static function void copy_answered(input int tag, input bit nack, input bit early, input bit bad, input int port);
      packet_record record;
      record = records[tag];
      if (trace)
        note($sformatf("input %0d answers packet %0d: %s", port, tag, nack ? (early ? "early nack" : "nack") : "ack"));
      if (nack) begin
        record.nacked++;
        order_broken[record.order_key] = 1;
        if (early)
          early_nacks_seen[port]++;
        else
          late_nacks_seen[port]++;
      end else begin
        record.accepted++;
          if (bad)
          fail($sformatf("port %0d acknowledged packet %0d whose copy had a crc or length error", port, tag));
      end
      if (!nack && record.expect_bad)
        fail($sformatf("port %0d acknowledged packet %0d that is bad by construction", port, tag));
    endfunction

    static function void copy_timed_out(input int tag, input int port);
      packet_record record;
      record = records[tag];
      record.may_duplicate = 1;
      timeouts_seen[port]++;
      order_broken[record.order_key] = 1;
      if (!expect_silence[port])
        fail($sformatf("no answer from input %0d to packet %0d", port, tag));
    endfunction

    static function void reset_happened(input int source, input bit lose);
      foreach (records[tag]) begin
        if (source < 0 || records[tag].source == source) begin
          records[tag].may_duplicate = 1;
          records[tag].may_cut = 1;
          if (lose)
            records[tag].may_lose = 1;
          order_broken[records[tag].order_key] = 1;
        end
      end
    endfunction

    static function void mark_output_reset();
      foreach (records[tag]) begin
        records[tag].may_cut = 1;
        records[tag].may_duplicate = 1;
      end
    endfunction

    static function string check_route(input packet_record record, input int port, input logic [31:0] words[$]);
      logic [31:0] word1;
      logic [31:0] expected;
      bit legal;
      int hops;
      logic [6:0] best;
      logic [6:0] nofar;
      logic [6:0] best_usable;
      logic [6:0] nofar_usable;
      int credits;
      int hop_limit;
      word1 = record.received[1];
      credits = int'(word1[9:6]);
      hop_limit = int'(word1[14:10]);
      route_sets(node_x, node_y, node_z, radius, record.received[0][14:0], legal, hops, best, nofar);
      best_usable = best & usable;
      nofar_usable = nofar & usable;
      expected = word1;
      expected[14:10] = word1[14:10] - 5'd1;
      if (port == LOCAL) begin
        if (age_eject || word1[15] || hop_limit == 0 || !legal || hops == 0)
          return "";
        if (best_usable == 0 && (word1[16] || nofar_usable == 0))
          return "";
        return $sformatf("left on the local port, expected outputs %b (no-farther %b)", best_usable, nofar_usable);
      end
      if (word1[15] || hop_limit == 0 || !legal || hops == 0)
        return $sformatf("left on output %0d, expected the local port (eject %0d, hop limit %0d, legal %0d, distance %0d)",
                         port, word1[15], hop_limit, legal, hops);
      if (best_usable == 0) begin
        if (word1[16] || !nofar_usable[port])
          return $sformatf("left on output %0d under the fault rule, no-farther set %b, suspect %0d", port, nofar_usable, word1[16]);
        expected[16] = 1'b1;
        if (words[1] != expected)
          return $sformatf("word 1 %h, expected %h (fault rule)", words[1], expected);
        fault_routes++;
        return "";
      end
      if (best_usable[port]) begin
        if (words[1] != expected)
          return $sformatf("word 1 %h, expected %h (best path)", words[1], expected);
        return "";
      end
      if (record.vc == 0 && credits > 0 && nofar_usable[port]) begin
        expected[9:6] = word1[9:6] - 4'd1;
        if (words[1] != expected)
          return $sformatf("word 1 %h, expected %h (no-farther)", words[1], expected);
        deroutes++;
        return "";
      end
      return $sformatf("left on output %0d, best %b, no-farther %b, credits %0d", port, best_usable, nofar_usable, credits);
    endfunction

    static function void delivered(input int port, input logic [31:0] words[$], input bit good, input bit acked,
                                      input real launch_ns);
      packet_record record;
      int tag;
      int last;
      string problem;
      tag = tag_of(words);
      last = words.size() - 1;
      if (trace)
        note($sformatf("output %0d delivers packet %0d, %0d words, good %0d, acked %0d", port, tag, words.size(), good, acked));
      if (tag < 0 || !records.exists(tag)) begin
        // a bad copy that ends before word 2 carries no tag, and only its crc word can be checked
        if (!good && words.size() < 3) begin
          bad_delivered[port]++;
          if (port != LOCAL && !through_wire && words[last] != ~crc32(words, last))
            fail($sformatf("output %0d: bad copy of %0d words ends with %h, not the inverted crc %h", port, words.size(),
                           words[last], ~crc32(words, last)));
          return;
        end
        fail($sformatf("output %0d delivered an unknown packet of %0d words, word 2 %h", port, words.size(),
                       words.size() > 2 ? words[2] : 32'h0));
        return;
      end
      record = records[tag];
      if (!good) begin
        record.bad_copies++;
        bad_delivered[port]++;
        if (record.bad_inputs == 0 && !record.expect_bad && !record.may_cut)
          fail($sformatf("output %0d delivered packet %0d as bad, but every copy of it entered good", port, tag));
        if (port != LOCAL && !through_wire && !crc_inverted(words))
          fail($sformatf("output %0d: bad copy of packet %0d does not end with the inverted crc", port, tag));
        for (int k = 2; k < last && k < record.received.size() - 1; k++)
          if (words[k] != record.original[k] && record.bad_inputs == 0)
            fail($sformatf("output %0d: bad copy of packet %0d, word %0d is %h, expected %h", port, tag, k, words[k], record.original[k]));
        return;
      end
      if (record.expect_bad) begin
        fail($sformatf("output %0d delivered packet %0d as good, which entered with an error", port, tag));
        return;
      end
      if (words.size() != record.original.size()) begin
        fail($sformatf("output %0d: packet %0d has %0d words, sent with %0d", port, tag, words.size(), record.original.size()));
        return;
      end
      if (words[0][30:0] != record.original[0][30:0])
        fail($sformatf("output %0d: packet %0d word 0 %h, expected %h", port, tag, words[0], record.original[0]));
      for (int k = 2; k < last; k++)
        if (words[k] != record.original[k]) begin
          fail($sformatf("output %0d: packet %0d word %0d %h, expected %h", port, tag, k, words[k], record.original[k]));
          break;
        end
      if (through_wire) begin
        if (words[1] != record.original[1])
          fail($sformatf("port %0d: packet %0d word 1 %h, sent as %h", port, tag, words[1], record.original[1]));
      end else begin
        if (port == LOCAL) begin
          if (words[1] != record.received[1])
            fail($sformatf("local output: packet %0d word 1 %h, expected %h as received", tag, words[1], record.received[1]));
          if (!crc_good(words))
            fail($sformatf("local output: packet %0d crc word %h is not the crc as received", tag, words[last]));
        end
        problem = check_route(record, port, words);
        if (problem != "")
          fail($sformatf("packet %0d: %s", tag, problem));
      end
      if (port == LOCAL && (hop_distance(record) != 0 || record.received[1][15]))
        exceptions += acked;
      if (!acked)
        return;
      record.delivered++;
      record.exit_port = port;
      delivered_count[port]++;
      if (record.first_out_ns < 0.0)
        record.first_out_ns = launch_ns;
      if (record.delivered > 1 && !record.may_duplicate)
        fail($sformatf("output %0d delivered packet %0d a second time", port, tag));
      if (check_order && !order_broken[record.order_key]) begin
        if (record.order_index < order_done[record.order_key])
          fail($sformatf("output %0d: packet %0d overtook an earlier packet of the same source, sender and destination", port, tag));
        else
          order_done[record.order_key] = record.order_index;
      end
    endfunction

    static function int hop_distance(input packet_record record);
      bit legal;
      int hops;
      logic [6:0] best;
      logic [6:0] nofar;
      route_sets(node_x, node_y, node_z, radius, record.received[0][14:0], legal, hops, best, nofar);
      return legal ? hops : -1;
    endfunction

    static function int senders_busy();
      int count;
      count = 0;
      for (int p = 0; p < 7; p++)
        count += sendq[p][0].size() + sendq[p][1].size();
      return count;
    endfunction

    static function int outstanding();
      int count;
      count = 0;
      foreach (records[tag])
        if (records[tag].accepted > 0 && records[tag].delivered == 0 && !records[tag].expect_bad && !records[tag].may_lose)
          count++;
      return count;
    endfunction

    static function void final_check();
      int missing;
      missing = 0;
      foreach (records[tag]) begin
        if (records[tag].expect_bad || records[tag].may_lose)
          continue;
        if (records[tag].accepted == 0 && records[tag].delivered == 0) begin
          if (missing++ < 8)
            fail($sformatf("packet %0d from port %0d was never accepted (%0d copies, %0d nacks)", tag,
                           records[tag].source, records[tag].copies, records[tag].nacked));
        end else if (records[tag].delivered == 0) begin
          if (missing++ < 8)
            fail($sformatf("packet %0d from port %0d was accepted and never delivered", tag, records[tag].source));
        end
      end
    endfunction

    static function void drain_failed(input string what, input int limit_cycles);
      string busy;
      busy = "";
      for (int p = 6; p >= 0; p--)
        busy = {busy, model_busy[p] ? "1" : "0"};
      fail($sformatf("%s: traffic did not drain in %0d cycles (queued %0d, accepted and not delivered %0d, busy models %s)",
                     what, limit_cycles, senders_busy(), outstanding(), busy));
      for (int p = 0; p < 8; p++) begin
        sendq[p][0].delete();
        sendq[p][1].delete();
      end
    endfunction

    static function real mean_interval(input int index, input int skip);
      int count;
      count = starts[index].size();
      if (count < skip + 2)
        return -1.0;
      return (starts[index][count - 1] - starts[index][skip]) / (count - 1 - skip) / core_period_ns;
    endfunction

  endclass

  function automatic void send(input int source, input bench_packet packet);
    bench_scoreboard::send(source, packet);
  endfunction

  function automatic void copy_started(input int tag, input logic [31:0] words[$], input bit bad, input real capture_ns);
    bench_scoreboard::copy_started(tag, words, bad, capture_ns);
  endfunction

  function automatic void copy_answered(input int tag, input bit nack, input bit early, input bit bad, input int port);
    bench_scoreboard::copy_answered(tag, nack, early, bad, port);
  endfunction

  function automatic void copy_timed_out(input int tag, input int port);
    bench_scoreboard::copy_timed_out(tag, port);
  endfunction

  function automatic void reset_happened(input int source, input bit lose);
    bench_scoreboard::reset_happened(source, lose);
  endfunction

  function automatic void mark_output_reset();
    bench_scoreboard::mark_output_reset();
  endfunction

  function automatic string check_route(input packet_record record, input int port, input logic [31:0] words[$]);
    return bench_scoreboard::check_route(record, port, words);
  endfunction

  function automatic void delivered(input int port, input logic [31:0] words[$], input bit good, input bit acked,
                                    input real launch_ns);
    bench_scoreboard::delivered(port, words, good, acked, launch_ns);
  endfunction

  function automatic int hop_distance(input packet_record record);
    return bench_scoreboard::hop_distance(record);
  endfunction

  function automatic int senders_busy();
    return bench_scoreboard::senders_busy();
  endfunction

  function automatic int outstanding();
    return bench_scoreboard::outstanding();
  endfunction

  function automatic void final_check();
    bench_scoreboard::final_check();
  endfunction

  function automatic void drain_failed(input string what, input int limit_cycles);
    bench_scoreboard::drain_failed(what, limit_cycles);
  endfunction

  function automatic real mean_interval(input int index, input int skip);
    return bench_scoreboard::mean_interval(index, skip);
  endfunction

endpackage
