module tb_fabric_port;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic rst_n_a = 1'b0;
  logic rst_n_b = 1'b0;
  logic port_reset_a = 1'b0;
  logic port_reset_b = 1'b0;
  logic port_enable_a = 1'b1;
  logic port_enable_b = 1'b1;

  // the neighbour runs 4 ppm slow
  always #3750 clk_a = !clk_a;
  always #3750.015 clk_b = !clk_b;

  logic        a_clk_out;
  logic [15:0] a_tx_data;
  logic        a_tx_valid;
  logic        a_tx_last;
  logic        a_tx_prio;
  logic        a_tx_oe;
  logic        a_tx_arb;
  logic        a_tx_ack;
  logic        a_tx_nack;
  logic        a_tx_ackvc;
  logic        a_tx_ackseq;
  logic        b_clk_out;
  logic [15:0] b_tx_data;
  logic        b_tx_valid;
  logic        b_tx_last;
  logic        b_tx_prio;
  logic        b_tx_oe;
  logic        b_tx_arb;
  logic        b_tx_ack;
  logic        b_tx_nack;
  logic        b_tx_ackvc;
  logic        b_tx_ackseq;

  // shared data wires seen by both sides, back channel point to point. the chip holds valid low at
  // the receive pin of the side that drives
  logic [15:0] bus_data;
  logic        bus_valid;
  logic        bus_last;
  logic        bus_prio;
  logic [15:0] corrupt_mask = '0;
  bit          stop_clock_to_a;
  bit          mask_answers_to_a;
  logic        inject_ack;
  logic        inject_seq;
  logic        inject_vc;
  logic        a_rx_clk;
  logic        inject_drive = 1'b0;
  logic [15:0] inject_data = '0;
  logic        inject_last = 1'b0;
  logic        inject_prio = 1'b0;
  bit          hold_request_to_a;
  logic        a_rx_arb;

  always_comb begin
    if (inject_drive) begin
      bus_data = inject_data;
      bus_valid = 1'b1;
      bus_last = inject_last;
      bus_prio = inject_prio;
    end else if (a_tx_oe) begin
      bus_data = a_tx_data ^ corrupt_mask;
      bus_valid = a_tx_valid;
      bus_last = a_tx_last;
      bus_prio = a_tx_prio;
    end else if (b_tx_oe) begin
      bus_data = b_tx_data ^ corrupt_mask;
      bus_valid = b_tx_valid;
      bus_last = b_tx_last;
      bus_prio = b_tx_prio;
    end else begin
      bus_data = '0;
      bus_valid = 1'b0;
      bus_last = 1'b0;
      bus_prio = 1'b0;
    end
  end

  assign a_rx_clk = b_clk_out && !stop_clock_to_a;
  assign a_rx_arb = b_tx_arb || hold_request_to_a;

  tb_node #(.PORT(0)) a (
    .core_clk    (clk_a),
    .rst_n       (rst_n_a),
    .port_reset  (port_reset_a),
    .port_enable (port_enable_a),
    .rx_clk      (a_rx_clk),
    .rx_data     (bus_data),
    .rx_valid    (bus_valid && !a_tx_oe),
    .rx_last     (bus_last),
    .rx_prio     (bus_prio),
    .rx_arb      (a_rx_arb),
    .rx_ack      ((b_tx_ack && !mask_answers_to_a) || inject_ack),
    .rx_nack     (b_tx_nack && !mask_answers_to_a),
    .rx_ackvc    (inject_ack ? inject_vc : b_tx_ackvc),
    .rx_ackseq   (inject_ack ? inject_seq : b_tx_ackseq),
    .clk_out     (a_clk_out),
    .tx_data     (a_tx_data),
    .tx_valid    (a_tx_valid),
    .tx_last     (a_tx_last),
    .tx_prio     (a_tx_prio),
    .tx_oe       (a_tx_oe),
    .tx_arb      (a_tx_arb),
    .tx_ack      (a_tx_ack),
    .tx_nack     (a_tx_nack),
    .tx_ackvc    (a_tx_ackvc),
    .tx_ackseq   (a_tx_ackseq)
  );

  tb_node #(.PORT(3)) b (
    .core_clk    (clk_b),
    .rst_n       (rst_n_b),
    .port_reset  (port_reset_b),
    .port_enable (port_enable_b),
    .rx_clk      (a_clk_out),
    .rx_data     (bus_data),
    .rx_valid    (bus_valid && !b_tx_oe),
    .rx_last     (bus_last),
    .rx_prio     (bus_prio),
    .rx_arb      (a_tx_arb),
    .rx_ack      (a_tx_ack),
    .rx_nack     (a_tx_nack),
    .rx_ackvc    (a_tx_ackvc),
    .rx_ackseq   (a_tx_ackseq),
    .clk_out     (b_clk_out),
    .tx_data     (b_tx_data),
    .tx_valid    (b_tx_valid),
    .tx_last     (b_tx_last),
    .tx_prio     (b_tx_prio),
    .tx_oe       (b_tx_oe),
    .tx_arb      (b_tx_arb),
    .tx_ack      (b_tx_ack),
    .tx_nack     (b_tx_nack),
    .tx_ackvc    (b_tx_ackvc),
    .tx_ackseq   (b_tx_ackseq)
  );

  int failures;
  int checks;
  longint cycle_a;
  longint cycle_b;

  always @(posedge clk_a) cycle_a <= cycle_a + 1;
  always @(posedge clk_b) cycle_b <= cycle_b + 1;

  function automatic void check(bit condition, string name);
    checks = checks + 1;
    if (condition) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s", name);
      failures = failures + 1;
    end
  endfunction

  // never both drivers on the wires
  int contention;
  int overflow_b;
  always @(posedge a_clk_out) begin
    if (b.port.flit_write && b.port.flit_fifo.write_full) begin
      overflow_b <= overflow_b + 1;
    end
  end
  always @(posedge clk_a) begin
    if (a_tx_oe && b_tx_oe) begin
      contention <= contention + 1;
    end
  end

  // link monitor per direction
  int     turns;
  logic   last_driver;
  always @(posedge clk_a) begin
    if (a_tx_oe || b_tx_oe) begin
      if (a_tx_oe != last_driver) begin
        turns <= turns + 1;
      end
      last_driver <= a_tx_oe;
    end
  end

  int      misaligned [2];
  int      seq_errors [2];
  int      max_run [2];
  longint  start_time [2][$];
  int      start_vc [2][$];

  task automatic monitor(int side);
    bit      half;
    logic    half_vc;
    bit      in_packet [2];
    logic    last_seq [2];
    bit      seen_seq [2];
    int      run;
    int      flit_count [2];
    logic    oe;
    logic    valid;
    logic    last;
    logic    prio;
    logic [15:0] data;
    half = 0;
    run = 0;
    in_packet[0] = 0;
    in_packet[1] = 0;
    seen_seq[0] = 0;
    seen_seq[1] = 0;
    forever begin
      if (side == 0) begin
        @(posedge a_clk_out);
        oe = a_tx_oe;
        valid = a_tx_valid;
        last = a_tx_last;
        prio = a_tx_prio;
        data = a_tx_data;
      end else begin
        @(posedge b_clk_out);
        oe = b_tx_oe;
        valid = b_tx_valid;
        last = b_tx_last;
        prio = b_tx_prio;
        data = b_tx_data;
      end
      if (valid && !oe) begin
        misaligned[side] = misaligned[side] + 1;
      end
      if (oe && valid) begin
        run = run + 1;
        if (run > max_run[side]) begin
          max_run[side] = run;
        end
        if (half && prio != half_vc) begin
          misaligned[side] = misaligned[side] + 1;
        end
        if (!in_packet[prio]) begin
          in_packet[prio] = 1;
          flit_count[prio] = 0;
          start_time[side].push_back($time);
          start_vc[side].push_back(int'(prio));
        end
        if (flit_count[prio] == 1) begin
          if (seen_seq[prio] && data[15] == last_seq[prio]) begin
            seq_errors[side] = seq_errors[side] + 1;
          end
          seen_seq[prio] = 1;
          last_seq[prio] = data[15];
        end
        flit_count[prio] = flit_count[prio] + 1;
        half = !half;
        half_vc = prio;
        if (last) begin
          in_packet[prio] = 0;
          if (half) begin
            misaligned[side] = misaligned[side] + 1;
          end
        end
      end else begin
        run = 0;
      end
    end
  endtask

  initial fork
    monitor(0);
    monitor(1);
  join_none

  // pin rules
  // flit outputs are low without tx_oe, every drive ends with an idle flit, an idle owner does not
  // drive, and GRANT rises and REQUEST falls only after a tx cycle with tx_oe low
  int      pins_not_low [2];
  int      no_closing_idle [2];
  int      idle_owner_drive;
  int      arb_after_oe [2];
  int      drives [2];

  task automatic pin_rules(int side);
    logic oe;
    logic oe_last;
    logic valid;
    logic valid_last;
    logic arb;
    logic arb_last;
    logic [18:0] flit;
    bit   open_low [2];
    bit   open_high [2];
    oe_last = 0;
    valid_last = 0;
    arb_last = 0;
    forever begin
      if (side == 0) begin
        @(posedge a_clk_out);
        oe = a_tx_oe;
        valid = a_tx_valid;
        arb = a_tx_arb;
        flit = {a_tx_data, a_tx_valid, a_tx_last, a_tx_prio};
      end else begin
        @(posedge b_clk_out);
        oe = b_tx_oe;
        valid = b_tx_valid;
        arb = b_tx_arb;
        flit = {b_tx_data, b_tx_valid, b_tx_last, b_tx_prio};
      end
      if (!oe && flit != '0) begin
        pins_not_low[side] = pins_not_low[side] + 1;
      end
      // a port reset ends a transmission at once
      if (!oe && oe_last && valid_last && (side == 0 ? a.port.tx_rst_n : b.port.tx_rst_n)) begin
        no_closing_idle[side] = no_closing_idle[side] + 1;
      end
      if (oe && !oe_last) begin
        drives[side] = drives[side] + 1;
      end
      // rising GRANT of the owner, falling REQUEST of the requester
      if ((side == 0 && arb && !arb_last && (oe || oe_last)) || (side == 1 && !arb && arb_last && (oe || oe_last))) begin
        arb_after_oe[side] = arb_after_oe[side] + 1;
      end
      if (side == 0 && oe && !valid && !valid_last && monitor_boundary(0)) begin
        idle_owner_drive = idle_owner_drive + 1;
      end
      oe_last = oe;
      valid_last = valid;
      arb_last = arb;
    end
  endtask

  // no packet partly sent by side a, as its transmit unit sees it
  function automatic bit monitor_boundary(int side);
    return a.port.transmit.open_packet == 2'b00 && !a.port.transmit.high_pending;
  endfunction

  initial fork
    pin_rules(0);
    pin_rules(1);
  join_none

  // REQUEST of the requester stays low at least six tx cycles after it falls, unless a reset
  // brought it down
  int request_lows;
  int request_low_shortest = 1000;

  initial begin
    int  low;
    bit  timed;
    logic arb_last;
    arb_last = 1'b0;
    timed = 0;
    low = 0;
    forever begin
      @(negedge b.tx_clk);
      if (!b.port.tx_rst_n) begin
        timed = 0;
      end else if (arb_last && !b_tx_arb) begin
        timed = 1;
        low = 1;
      end else if (!b_tx_arb) begin
        low = low + 1;
      end else if (!arb_last && timed) begin
        request_lows = request_lows + 1;
        if (low < request_low_shortest) begin
          request_low_shortest = low;
        end
        timed = 0;
      end
      arb_last = b_tx_arb;
    end
  end

  // first GRANT of a after the end of its reset, with the longest REQUEST low and the last valid flit at
  // its pins before it
  localparam longint TX_PERIOD = 15000;

  bit     grant_armed;
  longint owner_release;
  longint request_low_from;
  longint request_low_longest;
  longint flit_at;
  longint grant_at;
  longint grant_low;
  longint grant_quiet;

  always @(a_rx_arb) begin
    if (!a_rx_arb) begin
      request_low_from = $time;
    end else if (grant_armed && $time - low_start() > request_low_longest) begin
      request_low_longest = $time - low_start();
    end
  end

  always @(posedge a_rx_clk) begin
    if (bus_valid && !a_tx_oe) begin
      flit_at = $time;
    end
  end

  always @(posedge a_tx_arb) begin
    if (grant_armed) begin
      grant_armed = 0;
      grant_at = $time;
      grant_low = request_low_longest;
      if (!a_rx_arb && $time - low_start() > grant_low) begin
        grant_low = $time - low_start();
      end
      grant_quiet = $time - (flit_at > owner_release ? flit_at : owner_release);
    end
  end

  function automatic longint low_start();
    return request_low_from > owner_release ? request_low_from : owner_release;
  endfunction

  function automatic void arm_grant_watch();
    owner_release = $time;
    request_low_longest = 0;
    grant_at = -1;
    grant_armed = 1;
  endfunction

  // one flit driven onto the wires towards b in one tx cycle of a
  task automatic inject_flit(logic [15:0] data, logic last, logic prio);
    @(posedge a.tx_clk);
    inject_drive <= 1'b1;
    inject_data <= data;
    inject_last <= last;
    inject_prio <= prio;
    @(posedge a.tx_clk);
    inject_drive <= 1'b0;
    inject_data <= '0;
    inject_last <= 1'b0;
    inject_prio <= 1'b0;
  endtask

  int nack_pins_b;
  always @(posedge a_clk_out) begin
    if (b_tx_nack) begin
      nack_pins_b <= nack_pins_b + 1;
    end
  end

  // reference crc over words as sent on the link
  function automatic logic [31:0] crc_words(logic [31:0] words [40], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < count; k++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        crc = {1'b0, crc[31:1]} ^ ({32{crc[0] ^ words[k][bit_index]}} & 32'hEDB8_8320);
      end
    end
    return ~crc;
  endfunction

  // every packet sent from one side arrives good at the other, with the header updated and a fresh crc
  int delivered [128];

  function automatic int check_delivery(int direction, int first_rx, int last_id_from, int last_id_to, string name);
    logic [31:0] words [40];
    logic [31:0] sent [40];
    int          length;
    int          id;
    int          bad_content;
    int          missing;
    int          duplicates;
    int          received;
    bad_content = 0;
    missing = 0;
    duplicates = 0;
    for (int k = 0; k < 128; k++) begin
      delivered[k] = 0;
    end
    received = direction == 0 ? b.stub.rx_count : a.stub.rx_count;
    for (int r = first_rx; r < received; r++) begin
      if (direction == 0) begin
        if (!b.stub.rx_good[r]) continue;
        length = b.stub.rx_len[r];
        for (int k = 0; k < 40; k++) words[k] = b.stub.rx_mem[r][k];
      end else begin
        if (!a.stub.rx_good[r]) continue;
        length = a.stub.rx_len[r];
        for (int k = 0; k < 40; k++) words[k] = a.stub.rx_mem[r][k];
      end
      id = int'(words[2][6:0]);
      delivered[id] = delivered[id] + 1;
      for (int k = 0; k < 40; k++) begin
        sent[k] = direction == 0 ? a.stub.tx_mem[id][k] : b.stub.tx_mem[id][k];
      end
      if (length != int'(sent[1][5:0])) bad_content = bad_content + 1;
      if (words[0][30:0] != sent[0][30:0]) bad_content = bad_content + 1;
      if (words[1][14:10] != sent[1][14:10] - 5'd1) bad_content = bad_content + 1;
      if ({words[1][31:15], words[1][9:0]} != {sent[1][31:15], sent[1][9:0]}) bad_content = bad_content + 1;
      for (int k = 2; k < length - 1; k++) begin
        if (words[k] != sent[k]) bad_content = bad_content + 1;
      end
      if (words[length - 1] != crc_words(words, length - 1)) bad_content = bad_content + 1;
    end
    for (int id2 = last_id_from; id2 < last_id_to; id2++) begin
      if (delivered[id2] == 0) missing = missing + 1;
      if (delivered[id2] > 1) duplicates = duplicates + 1;
    end
    $display("  %s: %0d received, %0d missing, %0d duplicated, %0d content errors", name, received - first_rx,
             missing, duplicates, bad_content);
    check(missing == 0 && bad_content == 0, name);
    return duplicates;
  endfunction

  task automatic wait_quiet(int limit);
    int count;
    count = 0;
    while (count < limit && (a.stub.busy() || b.stub.busy())) begin
      @(posedge clk_a);
      count = count + 1;
    end
    repeat (200) @(posedge clk_a);
  endtask

  function automatic int new_packet(int side, int vc, int len);
    int id;
    if (side == 0) begin
      id = a.stub.make_packet(vc, len, len, 15'h0123, 15'h0456);
      a.stub.send(id);
    end else begin
      id = b.stub.make_packet(vc, len, len, 15'h0456, 15'h0123);
      b.stub.send(id);
    end
    return id;
  endfunction

  int first_a;
  int first_b;
  int rx_a_before;
  int rx_b_before;
  int id;
  int counter_before;
  int acks_before;
  int nacks_before;
  int pkt_in_before;
  int crc_before;
  int wdog_before;
  int timeout_before;
  int nack_pins_before;
  longint release_time;
  int     starts_before;
  longint first_start;
  int duplicates;
  longint t0;
  longint t1;
  longint worst;

  // a reset of the owner with REQUEST held at 1 at its pins, while the requester goes on sending a
  // 40-word packet or with no flit at all
  task automatic owner_reset_held_request(bit core, bit sending, int length);
    string name;
    int    waited;
    name = $sformatf("%s reset of %0d cycles", core ? "core" : "port", length);
    if (sending) begin
      name = {name, ", requester sending"};
    end else begin
      name = {name, ", no flit"};
    end
    wait_quiet(1000);
    rx_a_before = a.stub.rx_count;
    first_b = b.stub.next_id;
    if (sending) begin
      id = new_packet(1, 0, 40);
      wait (b.stub.read_index[0] == 6);
    end
    hold_request_to_a = 1'b1;
    @(posedge clk_a);
    if (core) begin
      rst_n_a <= 1'b0;
    end else begin
      port_reset_a <= 1'b1;
    end
    repeat (length) @(posedge clk_a);
    if (core) begin
      rst_n_a <= 1'b1;
    end else begin
      port_reset_a <= 1'b0;
    end
    arm_grant_watch();

    waited = 0;
    while (grant_at < 0 && waited < 1200) begin
      @(posedge clk_a);
      waited = waited + 1;
    end
    if (grant_at < 0) begin
      $display("  %s: no GRANT within 1200 cycles", name);
      check(0, {name, ": GRANT once 127 tx cycles passed without a flit"});
    end else begin
      $display("  %s: GRANT %0d tx cycles after the reset, REQUEST low %0d tx cycles and no flit for %0d before it",
               name, (grant_at - owner_release) / TX_PERIOD, grant_low / TX_PERIOD, grant_quiet / TX_PERIOD);
      check(grant_low >= 2 * TX_PERIOD || grant_quiet >= 127 * TX_PERIOD,
            {name, ": no GRANT before REQUEST is 0 for two tx cycles or 127 tx cycles pass without a flit"});
    end
    grant_armed = 0;

    hold_request_to_a = 1'b0;
    wait_quiet(40000);
    if (sending) begin
      void'(check_delivery(1, rx_a_before, first_b, b.stub.next_id, {name, ": cut packet delivered on replay"}));
    end
  endtask

  initial begin
    a.wdog_flit = 16'd256;
    a.wdog_answer = 16'd1024;
    a.wdog_clock = 16'd64;
    b.wdog_flit = 16'd256;
    b.wdog_answer = 16'd1024;
    b.wdog_clock = 16'd64;
    a.stub.claim_delay = 2;
    b.stub.claim_delay = 2;
    inject_ack = 1'b0;
    inject_seq = 1'b0;
    inject_vc = 1'b0;
    a.silicon_order = $test$plusargs("silicon_order");
    b.silicon_order = a.silicon_order;
    if (a.silicon_order) begin
      $display("-- clock order: silicon, tx registers take the core values from before the edge");
    end else begin
      $display("-- clock order: divider flop, tx registers take the core values from after the edge");
    end
    repeat (10) @(posedge clk_a);
    @(posedge clk_a);
    rst_n_a <= 1'b1;
    @(posedge clk_b);
    rst_n_b <= 1'b1;
    repeat (50) @(posedge clk_a);

    // one direction, both channels, all lengths
    $display("-- basic traffic, owner to requester");
    first_a = a.stub.next_id;
    for (int k = 0; k < 6; k++) begin
      id = new_packet(0, k % 2, 8 + k * 6);
    end
    wait_quiet(20000);
    void'(check_delivery(0, 0, first_a, a.stub.next_id, "owner to requester delivery and crc"));
    check(a.stub.acks[0] + a.stub.acks[1] == 6 && a.stub.nacks[0] + a.stub.nacks[1] == 0, "six acks, no nack");
    check(b.count_pkt_in == 6, "ev_pkt_in counted six");
    check(seq_errors[0] == 0, "sequence bit alternates per channel");

    // requester sends after request and grant
    $display("-- requester to owner");
    rx_a_before = a.stub.rx_count;
    first_b = b.stub.next_id;
    for (int k = 0; k < 4; k++) begin
      id = new_packet(1, k % 2, 10 + k);
    end
    wait_quiet(20000);
    void'(check_delivery(1, rx_a_before, first_b, b.stub.next_id, "requester to owner delivery and crc"));

    // traffic both ways at once
    $display("-- both directions");
    rx_a_before = a.stub.rx_count;
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    first_b = b.stub.next_id;
    t0 = turns;
    for (int k = 0; k < 5; k++) begin
      id = new_packet(0, 0, 20);
      id = new_packet(1, 0, 20);
    end
    wait_quiet(40000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "both ways, owner side delivered"));
    void'(check_delivery(1, rx_a_before, first_b, b.stub.next_id, "both ways, requester side delivered"));
    $display("  channel turns during the exchange: %0d", turns - t0);
    check(turns - t0 >= 5, "channel changes hands repeatedly with traffic both ways");
    check(contention == 0, "never both sides driving");

    // priority packet embedded in a long normal packet
    $display("-- priority interleave");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 40);
    repeat (60) @(posedge clk_a);
    id = new_packet(0, 1, 12);
    wait_quiet(20000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "interleaved packets delivered"));
    check(b.stub.rx_vc[rx_b_before] == 1, "priority packet finished first");
    check(misaligned[0] == 0 && misaligned[1] == 0, "channel switches only at word boundaries");

    // hop limit 0 is an exception eject, reported with the route
    $display("-- route eject");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    // destination (1, -1, 0) is legal and one hop away, and hop limit 1 reaches the receiver as 0
    id = a.stub.make_packet(0, 8, 8, 15'h03E1, 15'h0456);
    a.stub.tx_mem[id][1][14:10] = 5'd1;
    a.stub.send(id);
    id = a.stub.make_packet(0, 8, 8, 15'h03E1, 15'h0456);
    a.stub.send(id);
    wait_quiet(20000);
    check(b.stub.rx_count == rx_b_before + 2 && b.stub.rx_eject[rx_b_before] && !b.stub.rx_eject[rx_b_before + 1],
          "in_route_eject set for the hop-limit packet only");

    // bit error on the wires, late nack and replay
    $display("-- crc error");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    nacks_before = a.stub.nacks[0];
    counter_before = b.count_crc_err;
    pkt_in_before = b.count_pkt_in;
    id = new_packet(0, 0, 24);
    wait (a_tx_valid && a_tx_oe);
    repeat (30) @(posedge clk_a);
    @(posedge a.tx_clk);
    corrupt_mask <= 16'h0010;
    @(posedge a.tx_clk);
    corrupt_mask <= 16'h0000;
    wait_quiet(20000);
    check(b.stub.rx_good[rx_b_before] == 0, "corrupted copy ends bad at the receiver");
    check(b.count_crc_err == counter_before + 1, "ev_crc_err counted");
    check(a.stub.nacks[0] == nacks_before + 1, "late nack reaches the sender");
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "replay after crc error delivered"));
    check(b.count_pkt_in == pkt_in_before + 2, "PKT_IN counts the granted claims of the bad copy and the replay");

    // slot refused at word 0
    $display("-- early nack");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    nacks_before = a.stub.nacks[0];
    counter_before = b.count_nack_sent;
    pkt_in_before = b.count_pkt_in;
    b.stub.refuse_next = 1;
    id = new_packet(0, 0, 30);
    wait_quiet(20000);
    check(b.count_pkt_in == pkt_in_before + 1, "PKT_IN counts the replay only, not the refused claim");
    check(a.stub.nacks[0] == nacks_before + 1 && b.count_nack_sent == counter_before + 1, "early nack sent and received");
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "replay after early nack delivered"));

    // stale answer, then a lost answer
    $display("-- sequence bit and answer timeout");
    a.wdog_answer = 16'd400;
    mask_answers_to_a = 1;
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    acks_before = a.stub.acks[0];
    nacks_before = a.stub.nacks[0];
    counter_before = a.count_answer_timeout;
    id = new_packet(0, 0, 8);
    wait (a.stub.outstanding[0].size() != 0);
    repeat (80) @(posedge clk_a);
    @(posedge b.tx_clk);
    inject_ack <= 1'b1;
    inject_vc <= 1'b0;
    inject_seq <= !a.port.control.channel[0].oldest_seq;
    @(posedge b.tx_clk);
    inject_ack <= 1'b0;
    repeat (40) @(posedge clk_a);
    check(a.stub.acks[0] == acks_before, "answer with the wrong sequence bit ignored");
    wait (a.stub.nacks[0] != nacks_before || cycle_a > 4000000);
    check(a.count_answer_timeout == counter_before + 1, "answer timeout counted");
    mask_answers_to_a = 0;
    wait_quiet(20000);
    check(a.stub.nacks[0] == nacks_before + 1, "timeout treated as nack and replayed");
    duplicates = check_delivery(0, rx_b_before, first_a, a.stub.next_id, "delivered after timeout");
    check(duplicates == 1, "duplicate after a lost answer (stated limitation)");

    // four timeouts in a row mark the link faulty
    $display("-- answer timeouts in a row");
    a.wdog_answer = 16'd200;
    mask_answers_to_a = 1;
    counter_before = a.count_fault;
    id = new_packet(0, 0, 8);
    t0 = cycle_a;
    wait (a.count_fault != counter_before || cycle_a > t0 + 20000);
    check(a.count_fault == counter_before + 1 && a.count_answer_timeout >= 4, "fourth timeout marks the link faulty");
    // the port keeps its own copy of the fault mark, one cycle behind
    @(posedge clk_a);
    #1;
    check(a.port.out_open == 2'b00, "faulty output closed");
    mask_answers_to_a = 0;
    a.link_faulty = 1'b0;
    a.wdog_answer = 16'd1024;
    wait_quiet(20000);

    // sender stops in mid packet
    $display("-- flit timeout");
    counter_before = b.count_wdog;
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 40);
    wait (a.stub.read_index[0] == 12);
    a.stub.pause_send = 1;
    repeat (800) @(posedge clk_a);
    check(b.count_wdog == counter_before + 1, "flit timeout counted");
    check(b.stub.rx_count == rx_b_before + 1 && !b.stub.rx_good[rx_b_before] && b.stub.rx_len[rx_b_before] < 40,
          "stopped packet closed early as bad");
    a.stub.pause_send = 0;
    wait_quiet(40000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "stopped packet delivered on replay"));

    // forwarded clock stops
    $display("-- clock loss");
    counter_before = a.count_fault;
    stop_clock_to_a = 1;
    repeat (200) @(posedge clk_a);
    check(a.count_fault == counter_before + 1, "clock loss marks the link faulty");
    stop_clock_to_a = 0;
    a.link_faulty = 1'b0;
    repeat (200) @(posedge clk_a);
    check(a.count_fault == counter_before + 1, "one fault event per loss");

    // an interval of 0 turns its timeout off
    $display("-- watchdog intervals of 0");
    b.wdog_flit = 16'd0;
    wdog_before = b.count_wdog;
    crc_before = b.count_crc_err;
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 40);
    wait (a.stub.read_index[0] == 12);
    a.stub.pause_send = 1;
    repeat (800) @(posedge clk_a);
    check(b.count_wdog == wdog_before && b.count_crc_err == crc_before && b.stub.rx_count == rx_b_before,
          "WDOG_FLIT 0: stopped packet stays open");
    a.stub.pause_send = 0;
    wait_quiet(40000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "WDOG_FLIT 0: paused packet completes"));
    b.wdog_flit = 16'd256;

    a.wdog_clock = 16'd0;
    counter_before = a.count_fault;
    stop_clock_to_a = 1;
    repeat (400) @(posedge clk_a);
    check(a.count_fault == counter_before && a.link_faulty == 1'b0, "WDOG_CLOCK 0: stopped clock not marked");
    stop_clock_to_a = 0;
    repeat (50) @(posedge clk_a);
    a.wdog_clock = 16'd64;
    a.link_faulty = 1'b0;

    a.wdog_answer = 16'd0;
    mask_answers_to_a = 1;
    timeout_before = a.count_answer_timeout;
    nacks_before = a.stub.nacks[0];
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 8);
    t0 = cycle_a;
    wait (a.stub.outstanding[0].size() != 0 || cycle_a > t0 + 2000);
    repeat (3000) @(posedge clk_a);
    check(a.count_answer_timeout == timeout_before && a.stub.nacks[0] == nacks_before && a.stub.outstanding[0].size() == 1,
          "WDOG_ANSWER 0: unanswered packet never times out");
    mask_answers_to_a = 0;
    a.wdog_answer = 16'd1024;
    wait_quiet(40000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "WDOG_ANSWER restored: packet replayed"));

    // port reset of the receiver in mid packet
    $display("-- port reset, receiver");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 40);
    wait (a.stub.read_index[0] == 20);
    @(posedge clk_b);
    port_reset_b <= 1'b1;
    repeat (4) @(posedge clk_b);
    check(b.slice_in_reset == 1'b1, "slice_in_reset within 4 cycles of the port reset");
    repeat (40) @(posedge clk_b);
    check(b.stub.rx_count == rx_b_before + 1 && !b.stub.rx_good[rx_b_before], "open input packet closed bad by the reset");
    check(!b.stub.open_packet[0] && !b.stub.open_packet[1] && b.in_claim_req == 2'b00, "no input packet or claim left open in reset");
    port_reset_b <= 1'b0;
    wait_quiet(40000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "packet cut by the receiver reset delivered on replay"));

    // port reset of the sender with two packets unanswered
    $display("-- port reset, sender");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    mask_answers_to_a = 1;
    id = new_packet(0, 0, 8);
    id = new_packet(0, 0, 8);
    id = new_packet(0, 1, 8);
    wait (a.stub.outstanding[0].size() == 2 && a.stub.outstanding[1].size() == 1 && a.port.transmit.open_packet == 2'b00 && !a.port.transmit.high_pending);
    repeat (20) @(posedge clk_a);
    nacks_before = a.stub.nacks[0] + a.stub.nacks[1];
    @(posedge clk_a);
    port_reset_a <= 1'b1;
    repeat (30) @(posedge clk_a);
    check(a.stub.nacks[0] + a.stub.nacks[1] == nacks_before + 3, "every unanswered packet nacked by the port reset");
    check(a.port.out_open == 2'b00, "output closed during port reset");
    mask_answers_to_a = 0;
    port_reset_a <= 1'b0;
    release_time = $time;
    starts_before = start_time[0].size();
    wait (!a.slice_in_reset);
    id = new_packet(0, 0, 8);
    t0 = cycle_a;
    wait (a.stub.outstanding[0].size() != 0 || cycle_a > t0 + 100);
    $display("  first word taken %0d cycles after the slice left reset", cycle_a - t0);
    // an acknowledge with the restarted sequence bit, as a stale one of a packet sent before the reset
    acks_before = a.stub.acks[0];
    @(posedge b.tx_clk);
    inject_ack <= 1'b1;
    inject_vc <= 1'b0;
    inject_seq <= a.port.control.channel[0].oldest_seq;
    @(posedge b.tx_clk);
    inject_ack <= 1'b0;
    repeat (40) @(posedge clk_a);
    check(a.stub.acks[0] == acks_before, "answer during the quiet time after a port reset ignored");
    wait (start_time[0].size() > starts_before || $time > release_time + 2000 * 7500);
    first_start = start_time[0].size() > starts_before ? (start_time[0][starts_before] - release_time) / 7500 : 0;
    $display("  first flit sent %0d cycles after the port reset fell (WDOG_FLIT + 32 = %0d)", first_start, a.wdog_flit + 32);
    check(first_start >= a.wdog_flit + 32, "sender reset: no packet for WDOG_FLIT + 32 cycles");
    wait_quiet(40000);
    duplicates = check_delivery(0, rx_b_before, first_a, a.stub.next_id, "delivered after the sender reset");
    for (int r = rx_b_before; r < b.stub.rx_count; r++) begin
      $display("  rx %0d good %0d len %0d id %0d", r, b.stub.rx_good[r], b.stub.rx_len[r], b.stub.rx_mem[r][2]);
    end

    // port reset of an idle port, nothing sent or cut: the quiet time still follows
    $display("-- port reset with nothing in flight");
    wait_quiet(1000);
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    @(posedge clk_a);
    port_reset_a <= 1'b1;
    repeat (30) @(posedge clk_a);
    port_reset_a <= 1'b0;
    release_time = $time;
    starts_before = start_time[0].size();
    wait (!a.slice_in_reset);
    // the receiver refuses the first copy, so a stale acknowledge taken for it would lose the packet
    b.stub.refuse_next = 1;
    id = new_packet(0, 0, 8);
    t0 = cycle_a;
    wait (a.stub.outstanding[0].size() != 0 || cycle_a > t0 + 100);
    acks_before = a.stub.acks[0];
    nacks_before = a.stub.nacks[0];
    @(posedge b.tx_clk);
    inject_ack <= 1'b1;
    inject_vc <= 1'b0;
    inject_seq <= a.port.control.channel[0].oldest_seq;
    @(posedge b.tx_clk);
    inject_ack <= 1'b0;
    repeat (40) @(posedge clk_a);
    wait (start_time[0].size() > starts_before || $time > release_time + 2000 * 7500);
    first_start = start_time[0].size() > starts_before ? (start_time[0][starts_before] - release_time) / 7500 : 0;
    $display("  first flit sent %0d cycles after the port reset fell", first_start);
    check(first_start >= a.wdog_flit + 32, "idle port reset: no packet for WDOG_FLIT + 32 cycles");
    wait_quiet(40000);
    check(a.stub.nacks[0] == nacks_before + 1 && a.stub.acks[0] == acks_before + 1,
          "idle port reset: stale acknowledge in the quiet time ignored, refused copy nacked and replayed");
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "idle port reset: packet delivered after the quiet time"));

    // owner port reset while the requester sends. the requester raises REQUEST again during the
    // reset and holds it, so the owner must leave reset on flit silence
    $display("-- owner reset with REQUEST held");
    rx_a_before = a.stub.rx_count;
    first_b = b.stub.next_id;
    for (int k = 0; k < 4; k++) begin
      id = new_packet(1, 0, 40);
    end
    wait (a.stub.rx_count == rx_a_before + 1);
    repeat (20) @(posedge clk_a);
    @(posedge clk_a);
    port_reset_a <= 1'b1;
    repeat (300) @(posedge clk_a);
    check(b_tx_arb == 1'b1, "requester holds REQUEST across the owner reset");
    port_reset_a <= 1'b0;
    wait_quiet(80000);
    void'(check_delivery(1, rx_a_before, first_b, b.stub.next_id, "requester traffic resumes after the owner reset"));

    // first GRANT after a port or core reset of the owner, REQUEST held at 1
    $display("-- owner grant after its reset, REQUEST held");
    for (int length = 2; length <= 7; length++) begin
      owner_reset_held_request(0, 1, length);
      owner_reset_held_request(0, 0, length);
    end
    for (int length = 2; length <= 5; length++) begin
      owner_reset_held_request(1, 0, length);
      owner_reset_held_request(1, 1, length);
    end

    // word 0 priority bit differs from the channel: bad, late nack, counted
    $display("-- priority bit against channel");
    for (int v = 0; v < 2; v++) begin
      wait_quiet(1000);
      rx_b_before = b.stub.rx_count;
      nacks_before = a.stub.nacks[v];
      acks_before = a.stub.acks[v];
      crc_before = b.count_crc_err;
      pkt_in_before = b.count_pkt_in;
      id = a.stub.make_packet(v, 12, 12, 15'h0123, 15'h0456);
      a.stub.tx_mem[id][0][15] = v == 0;
      a.stub.send_queue[v].push_back(id);
      t0 = cycle_a;
      wait (a.stub.nacks[v] != nacks_before || a.stub.acks[v] != acks_before || cycle_a > t0 + 5000);
      // the sender would replay it for ever
      a.stub.send_queue[v].delete();
      check(a.stub.nacks[v] == nacks_before + 1 && a.stub.acks[v] == acks_before,
            $sformatf("channel %0d, priority bit %0d: late nack", v, v == 0));
      check(b.stub.rx_count == rx_b_before + 1 && !b.stub.rx_good[rx_b_before] && b.stub.rx_len[rx_b_before] == 12,
            $sformatf("channel %0d, priority bit %0d: ends bad after all its words", v, v == 0));
      check(b.count_crc_err == crc_before + 1 && b.count_pkt_in == pkt_in_before + 1,
            $sformatf("channel %0d, priority bit %0d: CRC_ERR and PKT_IN counted", v, v == 0));
    end

    // a fragment whose last flit is its flit 0 is answered and counted as a length error
    $display("-- one-flit fragment");
    for (int v = 0; v < 2; v++) begin
      wait_quiet(1000);
      wait (!a_tx_oe && !b_tx_oe);
      nack_pins_before = nack_pins_b;
      counter_before = b.count_nack_sent;
      crc_before = b.count_crc_err;
      pkt_in_before = b.count_pkt_in;
      rx_b_before = b.stub.rx_count;
      inject_flit(16'h0123 | (16'(v) << 15), 1'b1, 1'(v));
      repeat (60) @(posedge clk_a);
      check(nack_pins_b == nack_pins_before + 1 && b.count_nack_sent == counter_before + 1,
            $sformatf("channel %0d fragment: one nack on the pins and in NACK_SENT", v));
      check(b.count_crc_err == crc_before + 1 && b.count_pkt_in == pkt_in_before && b.stub.rx_count == rx_b_before,
            $sformatf("channel %0d fragment: CRC_ERR counted, no claim and no slot", v));
    end
    // a packet that stops after its flit 0 is closed by the flit timeout and counted, without an answer
    wait_quiet(1000);
    wait (!a_tx_oe && !b_tx_oe);
    nack_pins_before = nack_pins_b;
    crc_before = b.count_crc_err;
    wdog_before = b.count_wdog;
    inject_flit(16'h0123, 1'b0, 1'b0);
    repeat (400) @(posedge clk_a);
    check(b.count_wdog == wdog_before + 1 && b.count_crc_err == crc_before + 1 && nack_pins_b == nack_pins_before,
          "flit 0 alone: closed by the flit timeout, counted in WDOG_EVENT and CRC_ERR, no answer");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    id = new_packet(0, 0, 8);
    id = new_packet(0, 1, 8);
    wait_quiet(20000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "traffic after the fragments delivered"));

    // latency with the owner holding the channel
    $display("-- latency");
    wait_quiet(1000);
    id = new_packet(0, 0, 8);
    wait (a.stub.out_word_valid[0]);
    t0 = cycle_a;
    wait (a_tx_valid);
    $display("  owner: word 0 in to first flit out %0d core cycles", cycle_a - t0);
    check(cycle_a - t0 <= 4, "owner egress latency within 4 cycles");
    wait_quiet(1000);

    // rx pin to route hint at the receiver
    wait (bus_valid == 1'b0);
    id = new_packet(0, 0, 8);
    wait (bus_valid && a_tx_oe);
    t0 = cycle_b;
    wait (b.hint_valid);
    $display("  receiver: flit 0 at the pins to route hint %0d core cycles", cycle_b - t0);
    check(cycle_b - t0 <= 9, "flit 0 to hint within 9 cycles");
    wait_quiet(2000);

    // requester round trip
    b.hint_force = 1;
    t0 = cycle_b;
    wait (b_tx_oe);
    t1 = cycle_b;
    $display("  requester: route hint to tx_oe %0d core cycles", t1 - t0);
    check(t1 - t0 <= 16, "request round trip within 16 cycles");
    b.hint_force = 0;
    wait_quiet(2000);

    // sustained back-to-back 40-word packets
    $display("-- throughput");
    rx_b_before = b.stub.rx_count;
    first_a = a.stub.next_id;
    start_time[0].delete();
    nacks_before = a.stub.nacks[0];
    counter_before = b.count_crc_err;
    overflow_b = 0;
    for (int k = 0; k < 40; k++) begin
      id = new_packet(0, 0, 40);
    end
    wait_quiet(200000);
    void'(check_delivery(0, rx_b_before, first_a, a.stub.next_id, "forty back-to-back packets delivered"));
    $display("  nacks at the sender %0d, crc errors at the receiver %0d, elastic fifo overflows %0d",
             a.stub.nacks[0] - nacks_before, b.count_crc_err - counter_before, overflow_b);
    check(b.count_crc_err == counter_before, "no receive overflow under back-to-back packets");
    worst = 0;
    for (int k = 2; k < start_time[0].size(); k++) begin
      t1 = (start_time[0][k] - start_time[0][k - 1]) / 7500;
      if (t1 > worst) worst = t1;
    end
    $display("  packets started at the pins: %0d, mean interval %0d core cycles, largest %0d",
             start_time[0].size(),
             (start_time[0][start_time[0].size() - 1] - start_time[0][1]) / 7500 / (start_time[0].size() - 2), worst);
    check(worst <= 162, "back-to-back packets leave every 160 cycles (+2 for an idle flit)");
    check(max_run[0] <= 1000, "idle flit after at most 1000 valid flits");
    $display("  longest valid run %0d flits", max_run[0]);

    $display("  claims raised while the previous packet was open: %0d", b.stub.claims_ahead);
    check(b.stub.claims_ahead > 0, "claim ahead used under back-to-back packets");

    $display("-- pin rules (whole run)");
    $display("  flit outputs not low without tx_oe %0d/%0d, drives without a closing idle flit %0d/%0d of %0d/%0d",
             pins_not_low[0], pins_not_low[1], no_closing_idle[0], no_closing_idle[1], drives[0], drives[1]);
    check(pins_not_low[0] == 0 && pins_not_low[1] == 0, "flit outputs 0 while tx_oe is 0");
    check(no_closing_idle[0] == 0 && no_closing_idle[1] == 0, "every drive ends with an idle flit");
    check(idle_owner_drive == 0, "an idle owner keeps tx_oe at 0");
    check(arb_after_oe[0] == 0 && arb_after_oe[1] == 0, "GRANT rises and REQUEST falls one tx cycle after tx_oe");
    $display("  REQUEST low runs %0d, shortest %0d tx cycles", request_lows, request_low_shortest);
    check(request_lows > 0 && request_low_shortest >= 6, "REQUEST low at least six tx cycles before it rises again");
    check(a.stub.errors == 0 && b.stub.errors == 0, "stub buffers saw no protocol error");
    check(contention == 0, "never both sides driving (whole run)");
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

  // hard limit
  initial begin
    #2ms;
    $display("FAIL time limit");
    $fatal(1, "time limit");
  end

endmodule
