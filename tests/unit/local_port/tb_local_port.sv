module tb_local_port;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             port_reset = 1'b0;
  logic             port_enable = 1'b1;
  logic [4:0]       cfg_node_x = '0;
  logic [4:0]       cfg_node_y = '0;
  logic [4:0]       cfg_node_z = '0;
  logic [2:0]       cfg_radius = 3'd5;
  logic [6:0]       usable = 7'h7F;

  logic [31:0]      loc_in_data = '0;
  logic             loc_in_valid = 1'b0;
  logic             loc_in_last = 1'b0;
  logic             loc_in_prio = 1'b0;
  logic             loc_in_ready;
  logic             loc_in_nack;
  logic [31:0]      loc_out_data;
  logic             loc_out_valid;
  logic             loc_out_last;
  logic             loc_out_prio;
  logic             loc_out_error;
  logic             loc_out_ready = 1'b0;

  logic [1:0]       in_claim_req;
  logic [1:0][14:0] in_claim_sender;
  logic [1:0][14:0] in_claim_dest;
  logic [1:0]       in_claim_done = '0;
  logic [1:0]       in_claim_ok = '0;
  logic [1:0]       in_word_valid;
  logic [1:0][31:0] in_word_data;
  logic [1:0]       in_word_taken = '0;
  logic [1:0]       in_route_valid;
  logic [1:0][6:0]  in_route_best;
  logic [1:0][6:0]  in_route_nofar;
  logic [1:0]       in_route_fault;
  logic [1:0]       in_route_eject;
  logic [1:0]       in_end_valid;
  logic [1:0]       in_end_good;

  logic [1:0]       out_open;
  logic [1:0]       out_word_ready;
  logic [1:0]       out_word_valid = '0;
  logic [1:0][31:0] out_word_data = '0;
  logic [1:0][5:0]  out_word_index = '0;
  logic [1:0]       out_word_last = '0;
  logic [1:0]       out_word_bad = '0;
  logic [1:0]       out_word_nofar = '0;
  logic [1:0]       out_word_fault = '0;
  logic [1:0]       out_ack;
  logic [1:0]       out_nack;

  logic             hint_valid;
  logic [6:0]       hint_best;
  logic             slice_in_reset;
  logic             ev_pkt_in;
  logic             ev_nack_sent;
  logic             ev_crc_err;

  rtr_local_port dut (.*);

  always #5 clk = ~clk;

  // Inputs change on the falling edge. The checks run on the rising edge and
  // see the values of the cycle that ends there.
  typedef logic [31:0] words_t [$];

  int errors = 0;
  longint cycle = 0;
  int phase = 0;
  int host_ready_percent = 60;
  bit checking = 1'b1;

  task automatic error(string text);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // word 0: destination (1, -1, 0), word 1: length field, credits 2, hop limit 9
  function automatic words_t make_packet(int number, int vc, int length, int field);
    words_t words;
    words.push_back({1'b0, 15'(number), 1'(vc), 15'h03E1});
    if (length > 1)
      words.push_back({15'h0, 1'b0, 1'b0, 5'd9, 4'd2, 6'(field)});
    for (int k = 2; k < length; k++)
      words.push_back({8'(vc + 1), 8'(number), 16'(k)});
    return words;
  endfunction

  // ingress host and buffer stub
  words_t host_queue [2][$];
  words_t host_packet [2];
  bit host_busy [2] = '{1'b0, 1'b0};
  int host_index [2] = '{0, 0};
  int offered = -1;
  int offer_cycles = 0;
  longint last_take [2] = '{-8, -8};
  int word0_taken = -1;
  int claims [2] = '{0, 0};
  int refuse_every = 5;
  bit refuse_next [2] = '{1'b0, 1'b0};
  bit answer_next [2] = '{1'b0, 1'b0};
  bit answer_wait [2] = '{1'b0, 1'b0};
  bit keep_phase = 1'b0;
  longint word0_cycles [2][$];
  int write_phase [2] = '{0, 3};
  int next_phase [2] = '{0, 3};
  bit open_packet [2] = '{1'b0, 1'b0};
  bit ahead [2] = '{1'b0, 1'b0};
  bit taken_next [2] = '{1'b0, 1'b0};
  words_t written [2];
  words_t expect_in [2][$];
  bit expect_good [2][$];
  bit refused [2][$];
  int ends [2] = '{0, 0};
  int routes [2] = '{0, 0};
  int nacks = 0;

  // egress buffer stub and host
  words_t out_queue [2][$];
  bit out_bad [2][$];
  words_t sending [2];
  bit sending_bad [2];
  int send_index [2] = '{0, 0};
  bit granted [2] = '{1'b0, 1'b0};
  int read_phase [2] = '{1, 3};
  int arrive_at [2][$];
  logic [39:0] arrive_word [2][$];
  words_t expect_out [2][$];
  bit expect_error [2][$];
  words_t received [2];
  int delivered [2] = '{0, 0};
  int acks [2] = '{0, 0};
  bit offer_pending = 1'b0;
  logic [35:0] offer_held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= (phase + 1) % 4;
    if (rst_n && !port_reset && checking) begin
      observe();
    end else begin
      for (int v = 0; v < 2; v++) begin
        answer_next[v] = 1'b0;
        answer_wait[v] = 1'b0;
        taken_next[v] = 1'b0;
        open_packet[v] = 1'b0;
        ahead[v] = 1'b0;
      end
    end
  end

  task automatic observe();
    // host ingress handshake
    if (loc_in_nack) begin
      nacks++;
      if (word0_taken < 0)
        error("loc_in_nack without word 0 taken in the cycle before");
    end
    word0_taken = -1;
    if (loc_in_valid && loc_in_ready) begin
      int v;
      v = offered;
      if (cycle - last_take[v] < 4)
        error($sformatf("channel %0d: two words within one frame", v));
      last_take[v] = cycle;
      if (host_index[v] == 0) begin
        if (offer_cycles < (port_enable ? 4 : 2))
          error($sformatf("word 0 taken in its offered cycle %0d, before the claim can be answered", offer_cycles));
        word0_taken = v;
        word0_cycles[v].push_back(cycle);
      end
      host_index[v]++;
      if (host_index[v] == host_packet[v].size())
        host_busy[v] = 1'b0;
      offered = -1;
    end

    for (int v = 0; v < 2; v++) begin
      // claims, answered at the second edge after they are seen, as the buffer does
      if (answer_wait[v]) begin
        answer_wait[v] = 1'b0;
        answer_next[v] = 1'b1;
      end else if (in_claim_req[v] && !in_claim_done[v] && !answer_next[v]) begin
        claims[v]++;
        answer_wait[v] = 1'b1;
        refuse_next[v] = (claims[v] % refuse_every) == 0;
        if (!refuse_next[v]) begin
          next_phase[v] = v == 1 ? 3 : (keep_phase && open_packet[v]) ? write_phase[v] : int'($urandom % 3);
          if (open_packet[v])
            ahead[v] = 1'b1;
          else begin
            open_packet[v] = 1'b1;
            write_phase[v] = next_phase[v];
          end
        end
      end else begin
        answer_next[v] = 1'b0;
      end

      // bank writes in the slot's phase, reported in the next cycle
      taken_next[v] = in_word_valid[v] && phase == write_phase[v] && open_packet[v];
      if (taken_next[v])
        written[v].push_back(in_word_data[v]);
      if (in_word_valid[v] && !open_packet[v])
        error($sformatf("channel %0d word offered without a claimed slot", v));
      if (in_end_valid[v] && !in_word_taken[v])
        error($sformatf("channel %0d end without the taken pulse of its last word", v));
      if (in_end_valid[v]) begin
        ends[v]++;
        if (expect_in[v].size() == 0)
          error($sformatf("channel %0d unexpected end", v));
        else begin
          words_t sent;
          bit good;
          int limit;
          sent = expect_in[v].pop_front();
          good = expect_good[v].pop_front();
          limit = sent.size() > 40 ? 40 : sent.size();
          if (in_end_good[v] !== good)
            error($sformatf("channel %0d end good %b, expected %b", v, in_end_good[v], good));
          if (written[v].size() != limit)
            error($sformatf("channel %0d packet of %0d words written, expected %0d", v, written[v].size(), limit));
          for (int k = 0; k < written[v].size() && k < limit; k++)
            if (written[v][k] !== sent[k])
              error($sformatf("channel %0d word %0d %h, expected %h", v, k, written[v][k], sent[k]));
        end
        written[v].delete();
        open_packet[v] = ahead[v];
        if (ahead[v])
          write_phase[v] = next_phase[v];
        ahead[v] = 1'b0;
      end
      if (in_route_valid[v]) begin
        routes[v]++;
        if (!open_packet[v] || in_end_valid[v])
          error($sformatf("channel %0d route outside its packet", v));
        if (in_route_best[v] !== 7'h01 || in_route_nofar[v] !== (v == 0 ? 7'h30 : 7'h00) || in_route_eject[v] !== 1'b0)
          error($sformatf("channel %0d route best %h nofar %h eject %b", v, in_route_best[v], in_route_nofar[v], in_route_eject[v]));
      end
    end

    // egress: offer held until taken
    if (offer_pending && (!loc_out_valid || {loc_out_data, loc_out_last, loc_out_prio, loc_out_error, 1'b1} != offer_held))
      error("offered word changed before it was taken");
    offer_pending = loc_out_valid && !loc_out_ready;
    offer_held = {loc_out_data, loc_out_last, loc_out_prio, loc_out_error, 1'b1};
    if (loc_out_valid && loc_out_ready) begin
      int v;
      v = int'(loc_out_prio);
      received[v].push_back(loc_out_data);
      if (loc_out_error && !loc_out_last)
        error("loc_out_error without loc_out_last");
      if (loc_out_last) begin
        if (expect_out[v].size() == 0)
          error($sformatf("channel %0d unexpected packet out", v));
        else begin
          words_t sent;
          bit bad;
          sent = expect_out[v].pop_front();
          bad = expect_error[v].pop_front();
          if (received[v] != sent)
            error($sformatf("channel %0d packet out of %0d words differs from the %0d sent", v, received[v].size(), sent.size()));
          if (loc_out_error !== bad)
            error($sformatf("channel %0d error flag %b, expected %b", v, loc_out_error, bad));
        end
        delivered[v]++;
        received[v].delete();
      end
    end
    for (int v = 0; v < 2; v++) begin
      if (out_ack[v])
        acks[v]++;
      if (out_nack[v])
        error($sformatf("channel %0d NACK from an enabled port", v));
      // grant and read one word per frame in the channel's phase, data three cycles on
      if (!granted[v] && out_open[v] && out_queue[v].size() != 0) begin
        granted[v] = 1'b1;
        sending[v] = out_queue[v].pop_front();
        sending_bad[v] = out_bad[v].pop_front();
        send_index[v] = 0;
        if (v == 0)
          read_phase[v] = int'($urandom % 3);
      end else if (granted[v] && phase == read_phase[v] && out_word_ready[v]) begin
        bit last;
        last = send_index[v] == sending[v].size() - 1;
        arrive_at[v].push_back(int'(cycle) + 3);
        arrive_word[v].push_back({last & sending_bad[v], last, 6'(send_index[v]), sending[v][send_index[v]]});
        send_index[v]++;
        if (last)
          granted[v] = 1'b0;
      end
    end
  endtask

  // drive the inputs for the next cycle
  always @(negedge clk) begin
    for (int v = 0; v < 2; v++) begin
      in_claim_done[v] = answer_next[v];
      in_claim_ok[v] = answer_next[v] && !refuse_next[v];
      in_word_taken[v] = taken_next[v];
      out_word_valid[v] = 1'b0;
      if (arrive_at[v].size() != 0 && arrive_at[v][0] <= cycle) begin
        logic [39:0] word;
        void'(arrive_at[v].pop_front());
        word = arrive_word[v].pop_front();
        out_word_valid[v] = !port_reset;
        out_word_bad = {2{word[39]}};
        out_word_last = {2{word[38]}};
        out_word_index = {2{word[37:32]}};
        out_word_data = {2{word[31:0]}};
      end
    end

    // host offers a word of its packet, priority first when a new one starts
    if (offered < 0) begin
      int v;
      v = -1;
      if (host_busy[1] || host_queue[1].size() != 0)
        v = 1;
      else if (host_busy[0] || host_queue[0].size() != 0)
        v = 0;
      if (v >= 0 && !host_busy[v]) begin
        host_packet[v] = host_queue[v].pop_front();
        host_busy[v] = 1'b1;
        host_index[v] = 0;
      end
      offered = v;
      offer_cycles = 0;
    end
    if (offered >= 0 && rst_n) begin
      loc_in_valid = 1'b1;
      loc_in_prio = offered[0];
      loc_in_data = host_packet[offered][host_index[offered]];
      loc_in_last = host_index[offered] == host_packet[offered].size() - 1;
      offer_cycles++;
    end else begin
      loc_in_valid = 1'b0;
      loc_in_last = 1'b0;
      loc_in_prio = 1'b0;
    end
    loc_out_ready = ($urandom % 100) < host_ready_percent;
  end

  // a packet the host sends, with what the bank must see
  int serial = 0;

  task automatic host_send(int vc, int length, int field, bit refused_expected = 1'b0, bit flip_prio = 1'b0);
    words_t words;
    bit good;
    serial++;
    words = make_packet(serial, vc, length, field);
    words[0][15] = words[0][15] ^ flip_prio;
    good = length >= 8 && length <= 40 && field == length && !flip_prio;
    host_queue[vc].push_back(words);
    if (!refused_expected) begin
      expect_in[vc].push_back(words);
      expect_good[vc].push_back(good);
    end
  endtask

  task automatic buffer_send(int vc, int length, bit bad);
    words_t words;
    serial++;
    words = make_packet(serial, vc, length, length);
    out_queue[vc].push_back(words);
    out_bad[vc].push_back(bad);
    expect_out[vc].push_back(words);
    expect_error[vc].push_back(bad);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (host_queue[0].size() != 0 || host_queue[1].size() != 0 || host_busy[0] || host_busy[1] ||
           expect_in[0].size() != 0 || expect_in[1].size() != 0 || expect_out[0].size() != 0 || expect_out[1].size() != 0)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("traffic did not drain: ingress %0d %0d, egress %0d %0d left", expect_in[0].size(), expect_in[1].size(),
                      expect_out[0].size(), expect_out[1].size()));
    repeat (10) @(negedge clk);
  endtask

  // events against their definitions: PKT_IN a granted claim, CRC_ERR a bad end outside a port reset
  int grants = 0;
  int pkt_in = 0;
  int bad_ends = 0;
  int crc_err = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int v = 0; v < 2; v++) begin
        if (in_claim_req[v] && in_claim_done[v] && in_claim_ok[v])
          grants++;
        if (in_end_valid[v] && !in_end_good[v] && !port_reset)
          bad_ends++;
      end
      pkt_in += int'(ev_pkt_in);
      crc_err += int'(ev_crc_err);
    end
  end

  // forget the traffic of both stubs and the host, as a port reset does
  task automatic drop_traffic();
    for (int v = 0; v < 2; v++) begin
      host_queue[v].delete();
      host_busy[v] = 1'b0;
      expect_in[v].delete();
      expect_good[v].delete();
      out_queue[v].delete();
      out_bad[v].delete();
      expect_out[v].delete();
      expect_error[v].delete();
      received[v].delete();
      written[v].delete();
      arrive_at[v].delete();
      arrive_word[v].delete();
      granted[v] = 1'b0;
    end
    offered = -1;
    offer_pending = 1'b0;
  endtask

  // ingress packets whose claims the stub refuses (every fifth claim of a channel)
  function automatic bit refused_claim(int vc, int offset);
    return ((claims[vc] + offset) % refuse_every) == 0;
  endfunction

  initial begin
    int lengths [6] = '{8, 40, 13, 8, 27, 40};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // both directions on both channels, refused claims every fifth packet of a channel
    for (int i = 0; i < 12; i++) begin
      for (int v = 0; v < 2; v++)
        host_send(v, lengths[(i + v) % 6], lengths[(i + v) % 6], refused_claim(v, i + 1));
      buffer_send(0, lengths[i % 6], i % 4 == 3);
      buffer_send(1, 8 + i % 3, i % 5 == 2);
    end
    wait_idle(20000);

    // bad packets: length field wrong, short, too long, last on word 0
    refuse_every = 1000;
    claims = '{0, 0};
    host_send(0, 12, 13);
    host_send(0, 9, 50);
    host_send(1, 3, 3);
    host_send(1, 1, 1);
    host_send(0, 2, 2);
    host_send(1, 2, 8);
    host_send(0, 45, 40);
    host_send(0, 8, 8);
    wait_idle(4000);

    // back-to-back 40-word packets on each channel must start exactly 160 cycles apart
    keep_phase = 1'b1;
    for (int v = 0; v < 2; v++) begin
      word0_cycles[v].delete();
      for (int i = 0; i < 5; i++)
        host_send(v, 40, 40);
      wait_idle(4000);
      for (int i = 1; i < word0_cycles[v].size(); i++)
        if (word0_cycles[v][i] - word0_cycles[v][i - 1] != 160)
          error($sformatf("channel %0d: word 0 of packets %0d and %0d taken %0d cycles apart", v, i - 1, i, word0_cycles[v][i] - word0_cycles[v][i - 1]));
      if (word0_cycles[v].size() != 5)
        error($sformatf("channel %0d: %0d packets started, expected 5", v, word0_cycles[v].size()));
    end
    keep_phase = 1'b0;

    // port reset with traffic open in both directions, then traffic from the first cycle after it
    host_ready_percent = 0;
    host_send(0, 40, 40);
    buffer_send(0, 40, 1'b0);
    repeat (60) @(negedge clk);
    port_reset = 1'b1;
    checking = 1'b0;
    @(negedge clk);
    for (int k = 0; k < 10; k++) begin
      @(negedge clk);
      if (loc_in_ready || loc_out_valid || in_end_valid != 2'b00 || in_claim_req != 2'b00)
        error("port active in port reset");
    end
    drop_traffic();
    host_ready_percent = 80;
    host_send(0, 8, 8);
    host_send(1, 9, 9);
    buffer_send(0, 8, 1'b0);
    buffer_send(1, 10, 1'b0);
    port_reset = 1'b0;
    checking = 1'b1;
    wait_idle(4000);

    // word 0 priority bit against the channel: accepted, then bad at its end
    crc_err = 0;
    bad_ends = 0;
    host_send(0, 12, 12, 1'b0, 1'b1);
    host_send(1, 9, 9, 1'b0, 1'b1);
    host_send(0, 8, 8);
    wait_idle(4000);
    if (crc_err != 2 || bad_ends != 2)
      error($sformatf("priority bit against channel: CRC_ERR %0d, bad ends %0d, expected 2", crc_err, bad_ends));

    // a claim granted just before a port reset, with word 0 not yet taken, is counted in PKT_IN
    begin
      int pkt_in_before;
      pkt_in_before = pkt_in;
      host_send(0, 8, 8);
      @(posedge clk iff (in_claim_req[0] && in_claim_done[0] && in_claim_ok[0]));
      @(negedge clk);
      port_reset = 1'b1;
      checking = 1'b0;
      repeat (4) @(negedge clk);
      drop_traffic();
      port_reset = 1'b0;
      checking = 1'b1;
      repeat (4) @(negedge clk);
      if (pkt_in != pkt_in_before + 1)
        error($sformatf("claim granted before a port reset: PKT_IN counted %0d, expected 1", pkt_in - pkt_in_before));
      host_send(0, 8, 8);
      wait_idle(2000);
    end

    // a disabled port refuses every new packet without a claim
    port_enable = 1'b0;
    nacks = 0;
    host_send(0, 8, 8, 1'b1);
    host_send(1, 8, 8, 1'b1);
    wait_idle(2000);
    if (nacks != 2)
      error($sformatf("disabled port: %0d NACKs, expected 2", nacks));
    port_enable = 1'b1;

    for (int v = 0; v < 2; v++)
      if (routes[v] == 0 || delivered[v] == 0 || acks[v] != delivered[v])
        error($sformatf("channel %0d: %0d routes, %0d packets out, %0d ACKs", v, routes[v], delivered[v], acks[v]));

    if (pkt_in != grants || grants == 0)
      error($sformatf("PKT_IN counted %0d, claims granted %0d", pkt_in, grants));
    $display("claims granted %0d, PKT_IN %0d", grants, pkt_in);

    if (errors == 0) begin
      $display("PASS local port: %0d + %0d packets in, %0d + %0d packets out", ends[0], ends[1], delivered[0], delivered[1]);
      $finish;
    end else begin
      $display("FAIL local port: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
