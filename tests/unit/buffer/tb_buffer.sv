`timescale 1ns / 1ps

module tb_buffer #(
  parameter int SLOTS = 40
);

  localparam int BANK_SLOTS = SLOTS / 8;
  localparam int NORMAL = SLOTS - 8;
  localparam int DEPTH = 4;
  localparam int MAX_PACKETS = 1024;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cfg_age_interval = 16'd0;
  logic [6:0] port_reset = '0;
  logic [1:0] frame_phase;

  logic [6:0][1:0] in_claim_req = '0;
  logic [6:0][1:0][14:0] in_claim_sender = '0;
  logic [6:0][1:0][14:0] in_claim_dest = '0;
  logic [6:0][1:0] in_claim_done;
  logic [6:0][1:0] in_claim_ok;
  logic [6:0][1:0] in_word_valid = '0;
  logic [6:0][1:0][31:0] in_word_data = '0;
  logic [6:0][1:0] in_word_taken;
  logic [6:0][1:0] in_route_valid = '0;
  logic [6:0][1:0][6:0] in_route_best = '0;
  logic [6:0][1:0][6:0] in_route_nofar = '0;
  logic [6:0][1:0] in_route_fault = '0;
  logic [6:0][1:0] in_route_eject = '0;
  logic [6:0][1:0] in_end_valid = '0;
  logic [6:0][1:0] in_end_good = '0;

  logic [6:0][1:0] out_open = '0;
  logic [6:0][1:0] out_word_ready = '0;
  logic [6:0][1:0] out_word_valid;
  logic [6:0][1:0][31:0] out_word_data;
  logic [6:0][1:0][5:0] out_word_index;
  logic [6:0][1:0] out_word_last;
  logic [6:0][1:0] out_word_bad;
  logic [6:0][1:0] out_word_nofar;
  logic [6:0][1:0] out_word_fault;
  logic [6:0][1:0] out_ack = '0;
  logic [6:0][1:0] out_nack = '0;
  logic [6:0] out_wanted;
  logic ev_eject;
  logic [6:0] ev_pkt_out;

  always #5 core_clk = ~core_clk;

  rtr_buffer #(
    .SLOTS(SLOTS)
  ) dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cfg_age_interval(cfg_age_interval),
    .port_reset(port_reset),
    .port_disabled(7'h00),
    .frame_phase(frame_phase),
    .in_claim_req(in_claim_req),
    .in_claim_sender(in_claim_sender),
    .in_claim_dest(in_claim_dest),
    .in_claim_done(in_claim_done),
    .in_claim_ok(in_claim_ok),
    .in_word_valid(in_word_valid),
    .in_word_data(in_word_data),
    .in_word_taken(in_word_taken),
    .in_route_valid(in_route_valid),
    .in_route_best(in_route_best),
    .in_route_nofar(in_route_nofar),
    .in_route_fault(in_route_fault),
    .in_route_eject(in_route_eject),
    .in_end_valid(in_end_valid),
    .in_end_good(in_end_good),
    .out_open(out_open),
    .out_word_ready(out_word_ready),
    .out_word_valid(out_word_valid),
    .out_word_data(out_word_data),
    .out_word_index(out_word_index),
    .out_word_last(out_word_last),
    .out_word_bad(out_word_bad),
    .out_word_nofar(out_word_nofar),
    .out_word_fault(out_word_fault),
    .out_ack(out_ack),
    .out_nack(out_nack),
    .out_wanted(out_wanted),
    .ev_eject(ev_eject),
    .ev_pkt_out(ev_pkt_out)
  );

  int errors = 0;
  bit trace = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // packet table
  int pk_length [MAX_PACKETS];
  int pk_vc [MAX_PACKETS];
  int pk_allowed [MAX_PACKETS];
  int pk_final [MAX_PACKETS];
  int pk_bad [MAX_PACKETS];
  int pk_delivered [MAX_PACKETS];
  int pk_delivered_on [MAX_PACKETS];
  int pk_nack_times [MAX_PACKETS];
  int pk_early_nack [MAX_PACKETS];
  int pk_first_out [MAX_PACKETS];
  int pk_end_in [MAX_PACKETS];
  int pk_nofar [MAX_PACKETS];
  bit pk_eject [MAX_PACKETS];
  int pk_first_take [MAX_PACKETS];
  int pk_last_take [MAX_PACKETS];
  int next_id = 1;

  function automatic logic [31:0] word_of(int id, int index);
    if (index == 1) begin
      return {id[15:0], 10'd0, 6'(pk_length[id])};
    end
    return {id[15:0], 8'(index), 8'h5A};
  endfunction

  function automatic int new_packet(int length, int vc, int allowed);
    int id;
    id = next_id;
    next_id++;
    pk_length[id] = length;
    pk_vc[id] = vc;
    pk_allowed[id] = allowed;
    pk_final[id] = length - 1;
    pk_bad[id] = 0;
    pk_delivered[id] = 0;
    pk_delivered_on[id] = -1;
    pk_nack_times[id] = 0;
    pk_early_nack[id] = 0;
    pk_first_out[id] = -1;
    pk_end_in[id] = -1;
    pk_nofar[id] = -1;
    pk_eject[id] = 1'b0;
    pk_first_take[id] = -1;
    pk_last_take[id] = -1;
    return id;
  endfunction

  // input side: claim, words one per take, route after word 1, end
  task automatic send_packet(input int p, input int v, input int id, input logic [14:0] sender, input logic [14:0] dest,
                             input logic [6:0] best, input logic [6:0] nofar, input bit good, input int stop_after,
                             output bit accepted);
    int sent;
    input_reset_seen[p] = 1'b0;
    in_claim_sender[p][v] = sender;
    in_claim_dest[p][v] = dest;
    in_claim_req[p][v] = 1'b1;
    do begin
      @(negedge core_clk);
    end while (!in_claim_done[p][v] && !input_reset_seen[p]);
    accepted = in_claim_ok[p][v] & ~input_reset_seen[p];
    in_claim_req[p][v] = 1'b0;
    if (!accepted) begin
      return;
    end
    send_words(p, v, id, best, nofar, good, stop_after);
  endtask

  // claim only, for a packet that follows an open one
  task automatic claim_slot(input int p, input int v, input logic [14:0] sender, input logic [14:0] dest, output bit accepted);
    in_claim_sender[p][v] = sender;
    in_claim_dest[p][v] = dest;
    in_claim_req[p][v] = 1'b1;
    do begin
      @(negedge core_clk);
    end while (!in_claim_done[p][v]);
    accepted = in_claim_ok[p][v];
    in_claim_req[p][v] = 1'b0;
  endtask

  task automatic send_words(input int p, input int v, input int id, input logic [6:0] best, input logic [6:0] nofar,
                            input bit good, input int stop_after);
    int sent;
    sent = 0;
    for (int k = 0; k < pk_length[id]; k++) begin
      if (k == stop_after || input_reset_seen[p]) begin
        break;
      end
      in_word_data[p][v] = word_of(id, k);
      if (input_gap[p] > 0) begin
        in_word_valid[p][v] = 1'b0;
        repeat (input_gap[p]) @(negedge core_clk);
        in_route_valid[p][v] = 1'b0;
      end
      in_word_valid[p][v] = 1'b1;
      do begin
        @(negedge core_clk);
      end while (!in_word_taken[p][v] && !input_reset_seen[p]);
      if (in_word_taken[p][v]) begin
        sent++;
        if (pk_first_take[id] < 0) begin
          pk_first_take[id] = cycle;
        end
        pk_last_take[id] = cycle;
      end
      if (input_reset_seen[p]) begin
        break;
      end
      if (k == 1) begin
        in_route_best[p][v] = best;
        in_route_nofar[p][v] = nofar;
        in_route_fault[p][v] = 1'b0;
        in_route_eject[p][v] = pk_eject[id];
        in_route_valid[p][v] = 1'b1;
      end else begin
        in_route_valid[p][v] = 1'b0;
      end
    end
    in_word_valid[p][v] = 1'b0;
    if (input_reset_seen[p]) begin
      in_route_valid[p][v] = 1'b0;
      pk_final[id] = sent - 1;
      pk_bad[id] = 1;
      pk_end_in[id] = cycle;
      return;
    end
    if (sent < pk_length[id] || !good) begin
      pk_final[id] = sent - 1;
      pk_bad[id] = 1;
    end
    @(negedge core_clk);
    in_route_valid[p][v] = 1'b0;
    repeat (end_delay[p]) @(negedge core_clk);
    in_end_good[p][v] = (sent == pk_length[id]) & good;
    in_end_valid[p][v] = 1'b1;
    pk_end_in[id] = cycle;
    @(negedge core_clk);
    in_end_valid[p][v] = 1'b0;
  endtask

  // output side: egress FIFO drained at the link rate, answers after a delay
  int fifo_word [7][2][8];
  int fifo_head [7][2];
  int fifo_size [7][2];
  int current [7][2];
  int expect_index [7][2];
  int answer_id [7][2][4];
  int answer_at [7][2][4];
  int answer_head [7][2];
  int answer_size [7][2];
  bit in_progress [7][2];
  bit answered_early [7][2];
  bit port_enable [7];
  bit input_reset_seen [7];
  int input_gap [7];
  int end_delay [7];
  int answer_delay = 12;
  int underflow [7];
  int start_times [7][64];
  int start_count [7];
  int eject_events = 0;
  int pkt_out_events [7];

  task automatic clear_output(input int o);
    for (int v = 0; v < 2; v++) begin
      fifo_head[o][v] = 0;
      fifo_size[o][v] = 0;
      current[o][v] = 0;
      expect_index[o][v] = 0;
      answer_head[o][v] = 0;
      answer_size[o][v] = 0;
      in_progress[o][v] = 1'b0;
      answered_early[o][v] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    for (int p = 0; p < 7; p++) begin
      if (port_reset[p]) begin
        input_reset_seen[p] <= 1'b1;
      end
    end
  end

  always @(negedge core_clk) begin
    out_ack = '0;
    out_nack = '0;
    if (ev_eject) begin
      eject_events++;
    end
    for (int o = 0; o < 7; o++) begin
      if (ev_pkt_out[o]) begin
        pkt_out_events[o]++;
      end
      if (port_reset[o]) begin
        clear_output(o);
        continue;
      end
      for (int v = 0; v < 2; v++) begin
        if (out_word_valid[o][v]) begin
          int id;
          int index;
          index = int'(out_word_index[o][v]);
          if (trace) $display("cyc %0d ph %0d out %0d vc %0d idx %0d last %0d fifo %0d", cycle, frame_phase, o, v, index, out_word_last[o][v], fifo_size[o][v]);
          if (index == 0) begin
            check(!in_progress[o][v], $sformatf("output %0d vc %0d: new packet inside a packet", o, v));
            current[o][v] = int'(out_word_data[o][v][31:16]);
            expect_index[o][v] = 0;
            in_progress[o][v] = 1'b1;
            if (pk_first_out[current[o][v]] < 0) begin
              pk_first_out[current[o][v]] = cycle;
            end
          end
          id = current[o][v];
          check(in_progress[o][v], $sformatf("output %0d: word without a start", o));
          check(index == expect_index[o][v], $sformatf("output %0d vc %0d: index %0d, expected %0d", o, v, index, expect_index[o][v]));
          check(out_word_data[o][v] == word_of(id, index), $sformatf("output %0d: packet %0d word %0d data %08h", o, id, index, out_word_data[o][v]));
          check(pk_vc[id] == v, $sformatf("packet %0d on the wrong channel", id));
          check(((pk_allowed[id] >> o) & 1) == 1, $sformatf("packet %0d on output %0d not allowed", id, o));
          if (index == 1 && pk_nofar[id] >= 0) begin
            check(int'(out_word_nofar[o][v]) == pk_nofar[id], $sformatf("packet %0d no-farther flag", id));
          end
          check(fifo_size[o][v] < DEPTH, $sformatf("output %0d vc %0d: egress FIFO overflow", o, v));
          fifo_word[o][v][(fifo_head[o][v] + fifo_size[o][v]) % 8] = index;
          fifo_size[o][v]++;
          expect_index[o][v]++;
          if (index == 0 && pk_early_nack[id] > 0 && answer_size[o][v] == 0) begin
            pk_early_nack[id]--;
            out_nack[o][v] = 1'b1;
            answered_early[o][v] = 1'b1;
          end
          if (out_word_last[o][v]) begin
            check(index == pk_final[id], $sformatf("packet %0d: last at %0d, expected %0d", id, index, pk_final[id]));
            check(int'(out_word_bad[o][v]) == pk_bad[id], $sformatf("packet %0d: bad flag %0d", id, out_word_bad[o][v]));
            check(pk_end_in[id] >= 0, $sformatf("packet %0d: last word before the input result", id));
            pk_delivered[id]++;
            pk_delivered_on[id] = o;
            in_progress[o][v] = 1'b0;
            if (!answered_early[o][v]) begin
              answer_id[o][v][(answer_head[o][v] + answer_size[o][v]) % 4] = id;
              answer_at[o][v][(answer_head[o][v] + answer_size[o][v]) % 4] = cycle + answer_delay;
              answer_size[o][v]++;
            end
            answered_early[o][v] = 1'b0;
          end else begin
            check(index < pk_final[id], $sformatf("packet %0d: word %0d past its end", id, index));
          end
        end
      end
      // the link takes one word per frame, priority first
      if (frame_phase == 2'd1) begin
        if (fifo_size[o][1] > 0) begin
          fifo_head[o][1] = (fifo_head[o][1] + 1) % 8;
          fifo_size[o][1]--;
        end else if (fifo_size[o][0] > 0) begin
          if (fifo_word[o][0][fifo_head[o][0]] == 0 && start_count[o] < 64) begin
            start_times[o][start_count[o]] = cycle;
            start_count[o]++;
          end
          fifo_head[o][0] = (fifo_head[o][0] + 1) % 8;
          fifo_size[o][0]--;
        end else if (in_progress[o][0] || in_progress[o][1]) begin
          underflow[o]++;
        end
      end
      // answers in order, one per cycle per channel
      for (int v = 0; v < 2; v++) begin
        if (answer_size[o][v] > 0 && !out_nack[o][v] && cycle >= answer_at[o][v][answer_head[o][v]]) begin
          int id;
          id = answer_id[o][v][answer_head[o][v]];
          if (pk_nack_times[id] > 0 || pk_bad[id] == 1) begin
            if (pk_nack_times[id] > 0) begin
              pk_nack_times[id]--;
            end
            out_nack[o][v] = 1'b1;
          end else begin
            out_ack[o][v] = 1'b1;
          end
          answer_head[o][v] = (answer_head[o][v] + 1) % 4;
          answer_size[o][v]--;
        end
      end
    end
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        out_open[o][v] = port_enable[o] & ~port_reset[o] & ((answer_size[o][v] + int'(in_progress[o][v] & ~answered_early[o][v])) < 2);
        out_word_ready[o][v] = (DEPTH - fifo_size[o][v]) >= 2;
      end
    end
  end

  // phase partners never hold a write or a read together
  always @(negedge core_clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k + 3 <= BANK_SLOTS - 2; k++) begin
          check(!(dut.slot_table.writing[b * BANK_SLOTS + k] && dut.slot_table.writing[b * BANK_SLOTS + k + 3]), $sformatf("bank %0d: partners %0d and %0d both written", b, k, k + 3));
          check(!(dut.slot_table.owned[b * BANK_SLOTS + k] && dut.slot_table.owned[b * BANK_SLOTS + k + 3]), $sformatf("bank %0d: partners %0d and %0d both read", b, k, k + 3));
        end
      end
    end
  end

  function automatic int busy_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      count += int'(dut.slot_table.busy[s]);
    end
    return count;
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    port_reset = '0;
    in_claim_req = '0;
    in_word_valid = '0;
    in_route_valid = '0;
    in_end_valid = '0;
    cfg_age_interval = 16'd0;
    answer_delay = 12;
    for (int o = 0; o < 7; o++) begin
      clear_output(o);
      port_enable[o] = 1'b1;
      input_gap[o] = 0;
      end_delay[o] = 0;
      underflow[o] = 0;
      start_count[o] = 0;
      pkt_out_events[o] = 0;
    end
    eject_events = 0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (busy_slots() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  function automatic logic [14:0] node(int x, int y);
    return {5'(-x - y), 5'(y), 5'(x)};
  endfunction

  // tests
  task automatic test_basic();
    int id;
    bit ok;
    reset_all();
    id = new_packet(12, 0, 1 << 3);
    send_packet(0, 0, id, node(1, 0), node(2, 0), 7'b0001000, 7'b0, 1'b1, -1, ok);
    check(ok, "basic: claim refused");
    wait_idle(400);
    repeat (2) @(negedge core_clk);
    check(pk_delivered[id] == 1, "basic: packet not delivered once");
    check(busy_slots() == 0, "basic: slot not freed after ACK");
    check(pkt_out_events[3] == 1, "basic: no packet-out event");
    id = new_packet(40, 1, 1 << 6);
    send_packet(2, 1, id, node(1, 1), node(0, 0), 7'b1000000, 7'b0, 1'b1, -1, ok);
    wait_idle(400);
    check(pk_delivered[id] == 1 && pk_delivered_on[id] == 6, "basic: priority packet to the local output");
    $display("test basic: done, errors so far %0d", errors);
  endtask

  task automatic test_cut_through();
    int id;
    bit ok;
    reset_all();
    id = new_packet(40, 0, 1 << 4);
    send_packet(1, 0, id, node(1, 0), node(3, 0), 7'b0010000, 7'b0, 1'b1, -1, ok);
    wait_idle(600);
    check(pk_first_out[id] >= 0 && pk_first_out[id] < pk_end_in[id] - 100, $sformatf("cut-through: first word out at %0d, input ended at %0d", pk_first_out[id], pk_end_in[id]));
    $display("test cut_through: first word out %0d cycles before the input end", pk_end_in[id] - pk_first_out[id]);
  endtask

  int jobs_done = 0;

  task automatic sender_job(input int q, input int id, input int o);
    bit ok;
    send_packet(q / 2, q % 2, id, node(q, 0), node(0, q), 7'(1 << o), 7'b0, 1'b1, -1, ok);
    check(ok, $sformatf("mixed: claim of channel %0d refused", q));
    jobs_done++;
  endtask

  task automatic reset_pulse(input int p, input int delay, input int length);
    repeat (delay) @(negedge core_clk);
    port_reset[p] = 1'b1;
    repeat (length) @(negedge core_clk);
    port_reset[p] = 1'b0;
  endtask

  int partner_refusals = 0;
  int refused_id = 0;

  task automatic job(input int p, input int id, input int o, input int first);
    bit ok;
    send_packet(p, 0, id, node(id % 16, id / 16), node(2, 1), 7'(1 << o), 7'b0, 1'b1, -1, ok);
    if (!ok) begin
      // refused only when every free normal slot has a partner that is being written
      for (int s = 0; s < SLOTS; s++) begin
        if (s % BANK_SLOTS != BANK_SLOTS - 1 && !dut.slot_table.busy[s]) begin
          int partner;
          partner = (s % BANK_SLOTS >= 3) ? s - 3 : (s % BANK_SLOTS + 3 <= BANK_SLOTS - 2) ? s + 3 : -1;
          check(partner >= 0 && dut.slot_table.writing[partner], $sformatf("partners: packet %0d refused with slot %0d free", id, s));
        end
      end
      partner_refusals++;
      refused_id = id;
    end
    jobs_done++;
  endtask

  // a slot whose partner is being written is not claimed; partners that both wait are masked in turn
  task automatic test_partners();
    int ids [48];
    int n;
    reset_all();
    partner_refusals = 0;
    for (int o = 0; o < 7; o++) begin
      port_enable[o] = 1'b0;
    end
    input_gap[0] = 10;
    ids[0] = new_packet(40, 0, 1 << 0);
    jobs_done = 0;
    fork
      job(0, ids[0], 0, 1);
    join_none
    n = 1;
    while (n < NORMAL) begin
      for (int p = 1; p < 7 && n < NORMAL; p++) begin
        automatic int pp = p;
        automatic int nn = n;
        ids[n] = new_packet(8, 0, 1 << (n < 24 ? 0 : 1 + (n % 5)));
        fork
          job(pp, ids[nn], (nn < 24 ? 0 : 1 + (nn % 5)), 0);
        join_none
        n++;
      end
      while (jobs_done < n) begin
        @(negedge core_clk);
        if (jobs_done == n - 1 && !dut.slot_table.writing[0]) begin
          break;
        end
      end
    end
    while (jobs_done < NORMAL) begin
      @(negedge core_clk);
    end
    check(partner_refusals <= 1, "partners: more than one refusal");
    if (partner_refusals == 1) begin
      bit ok;
      while (|dut.slot_table.writing) begin
        @(negedge core_clk);
      end
      send_packet(1, 0, refused_id, node(refused_id % 16, refused_id / 16), node(2, 1), 7'(pk_allowed[refused_id]), 7'b0, 1'b1, -1, ok);
      check(ok, "partners: claim refused after the partner's write ended");
    end
    check(busy_slots() == NORMAL, $sformatf("partners: %0d slots busy", busy_slots()));
    for (int o = 0; o < 7; o++) begin
      port_enable[o] = 1'b1;
    end
    wait_idle(6000);
    for (int i = 0; i < NORMAL; i++) begin
      check(pk_delivered[ids[i]] == 1, $sformatf("partners: packet %0d delivered %0d times", ids[i], pk_delivered[ids[i]]));
    end
    $display("test partners: done, errors so far %0d", errors);
  endtask

  // the reader catches up with a slow writer and waits for the input result before the last word
  task automatic test_slow_writer();
    bit ok;
    int a;
    int b;
    reset_all();
    input_gap[2] = 9;
    end_delay[2] = 14;
    a = new_packet(20, 0, 1 << 5);
    send_packet(2, 0, a, node(1, 2), node(3, -1), 7'b0100000, 7'b0, 1'b1, -1, ok);
    b = new_packet(20, 1, 1 << 5);
    send_packet(2, 1, b, node(1, 2), node(3, -2), 7'b0100000, 7'b0, 1'b0, 11, ok);
    wait_idle(1000);
    check(pk_delivered[a] == 1 && pk_delivered[b] == 1, "slow writer: deliveries");
    check(pk_first_out[a] < pk_end_in[a] - 100, "slow writer: not cut through");
    $display("test slow_writer: done, errors so far %0d", errors);
  endtask

  // phase partners whose outputs open in the same cycle
  task automatic test_partner_reads();
    bit ok;
    int ids [48];
    reset_all();
    for (int o = 0; o < 7; o++) begin
      port_enable[o] = 1'b0;
    end
    for (int n = 0; n < NORMAL; n++) begin
      int o;
      o = (n >= 24) ? 1 : ((n % 3 == 0) ? 6 : 0);
      ids[n] = new_packet(8, 0, 1 << o);
      send_packet(0, 0, ids[n], node(n % 16, n / 16), node(-2, 1), 7'(1 << o), 7'b0, 1'b1, -1, ok);
      check(ok, "partner reads: claim refused");
    end
    port_enable[1] = 1'b1;
    port_enable[6] = 1'b1;
    repeat (600) @(negedge core_clk);
    port_enable[0] = 1'b1;
    wait_idle(3000);
    for (int n = 0; n < NORMAL; n++) begin
      check(pk_delivered[ids[n]] == 1, $sformatf("partner reads: packet %0d delivered %0d times", ids[n], pk_delivered[ids[n]]));
    end
    $display("test partner_reads: done, errors so far %0d", errors);
  endtask

  task automatic test_mixed();
    int ids [14];
    reset_all();
    answer_delay = 5;
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < 14; q++) begin
        int o;
        o = (q / 2 + 1 + round) % 7;
        ids[q] = new_packet(8 + ((q * 7 + round * 5) % 33), q % 2, 1 << o);
      end
      jobs_done = 0;
      for (int q = 0; q < 14; q++) begin
        automatic int qq = q;
        automatic int o = (q / 2 + 1 + round) % 7;
        fork
          sender_job(qq, ids[qq], o);
        join_none
      end
      while (jobs_done < 14) begin
        @(negedge core_clk);
      end
      wait_idle(2000);
      for (int q = 0; q < 14; q++) begin
        check(pk_delivered[ids[q]] == 1, $sformatf("mixed: packet %0d delivered %0d times", ids[q], pk_delivered[ids[q]]));
      end
    end
    $display("test mixed: done, errors so far %0d", errors);
  endtask

  task automatic test_full_nack();
    bit ok;
    int id;
    int accepted;
    reset_all();
    for (int o = 0; o < 7; o++) begin
      port_enable[o] = 1'b0;
    end
    accepted = 0;
    for (int n = 0; n < NORMAL + 1; n++) begin
      id = new_packet(8, 0, 1 << 2);
      send_packet(n % 7, 0, id, node(n % 16, n / 16), node(1, 2), 7'b0000100, 7'b0, 1'b1, -1, ok);
      accepted += int'(ok);
      if (n == NORMAL) begin
        check(!ok, "full: normal packet beyond the normal slots accepted");
      end
    end
    check(accepted == NORMAL, $sformatf("full: %0d normal packets accepted", accepted));
    for (int n = 0; n < 9; n++) begin
      id = new_packet(8, 1, 1 << 2);
      send_packet(n % 7, 1, id, node(n % 16, 3 + n / 16), node(1, 2), 7'b0000100, 7'b0, 1'b1, -1, ok);
      if (n == 8) begin
        check(!ok, "full: 9th priority packet accepted");
      end else begin
        check(ok, "full: priority packet refused");
      end
    end
    port_enable[2] = 1'b1;
    wait_idle(8000);
    check(busy_slots() == 0, "full: buffer did not drain");
    $display("test full_nack: done, errors so far %0d", errors);
  endtask

  task automatic test_stalled_nack();
    bit ok;
    int a;
    int b;
    int c;
    reset_all();
    port_enable[5] = 1'b0;
    a = new_packet(10, 0, 1 << 5);
    send_packet(0, 0, a, node(2, 2), node(-1, -1), 7'b0100000, 7'b0, 1'b1, -1, ok);
    repeat (8) @(negedge core_clk);
    b = new_packet(10, 0, 1 << 5);
    send_packet(3, 0, b, node(2, 2), node(-1, -1), 7'b0100000, 7'b0, 1'b1, -1, ok);
    check(!ok, "stalled: same sender and destination accepted");
    c = new_packet(10, 0, 1 << 5);
    send_packet(3, 0, c, node(2, 1), node(-1, -1), 7'b0100000, 7'b0, 1'b1, -1, ok);
    check(ok, "stalled: other sender refused");
    port_enable[5] = 1'b1;
    wait_idle(1000);
    check(pk_delivered[a] == 1 && pk_delivered[c] == 1 && pk_delivered[b] == 0, "stalled: deliveries");
    $display("test stalled_nack: done, errors so far %0d", errors);
  endtask

  task automatic test_replay();
    bit ok;
    int a;
    int b;
    reset_all();
    a = new_packet(16, 0, 1 << 1);
    pk_nack_times[a] = 2;
    send_packet(4, 0, a, node(1, 2), node(3, -1), 7'b0000010, 7'b0, 1'b1, -1, ok);
    b = new_packet(16, 1, 1 << 1);
    pk_early_nack[b] = 1;
    send_packet(4, 1, b, node(1, 2), node(3, -2), 7'b0000010, 7'b0, 1'b1, -1, ok);
    wait_idle(2000);
    check(pk_delivered[a] == 3, $sformatf("replay: packet delivered %0d times, expected 3", pk_delivered[a]));
    check(pk_delivered[b] == 2, $sformatf("replay: early NACK packet delivered %0d times, expected 2", pk_delivered[b]));
    check(busy_slots() == 0, "replay: slot not freed after ACK");
    $display("test replay: done, errors so far %0d", errors);
  endtask

  task automatic test_bad_input();
    bit ok;
    int a;
    int b;
    reset_all();
    a = new_packet(20, 0, 1 << 3);
    send_packet(5, 0, a, node(1, 2), node(3, -1), 7'b0001000, 7'b0, 1'b0, -1, ok);
    b = new_packet(40, 0, 1 << 6);
    send_packet(5, 0, b, node(1, 2), node(3, -2), 7'b1000000, 7'b0, 1'b0, 23, ok);
    wait_idle(2000);
    check(pk_delivered[a] == 1 && pk_delivered[b] == 1, "bad: copies not delivered once");
    check(busy_slots() == 0, "bad: slot not freed");
    $display("test bad_input: done, errors so far %0d", errors);
  endtask

  task automatic test_nofar();
    bit ok;
    int a;
    int b;
    reset_all();
    port_enable[0] = 1'b0;
    a = new_packet(10, 0, 1 << 1);
    pk_nofar[a] = 1;
    send_packet(1, 0, a, node(1, 2), node(3, -1), 7'b0000001, 7'b0000010, 1'b1, -1, ok);
    wait_idle(1000);
    check(pk_delivered[a] == 1 && pk_delivered_on[a] == 1, "nofar: not sent on the no-farther output");
    $display("test nofar: done, errors so far %0d", errors);
  endtask

  task automatic test_age_eject();
    bit ok;
    int a;
    reset_all();
    cfg_age_interval = 16'd2;
    port_enable[3] = 1'b0;
    a = new_packet(10, 0, (1 << 3) | (1 << 6));
    send_packet(2, 0, a, node(1, 2), node(3, -1), 7'b0001000, 7'b0, 1'b1, -1, ok);
    wait_idle(400);
    repeat (2) @(negedge core_clk);
    check(pk_delivered[a] == 1 && pk_delivered_on[a] == 6, "age: packet not ejected to the local output");
    check(eject_events == 1, $sformatf("age: %0d eject events", eject_events));
    $display("test age_eject: done, errors so far %0d", errors);
  endtask

  task automatic test_port_reset();
    bit ok;
    int a;
    int b;
    reset_all();
    // input reset while the packet is cut through
    a = new_packet(40, 0, 1 << 2);
    fork
      reset_pulse(3, 70, 1);
    join_none
    send_packet(3, 0, a, node(1, 2), node(3, -1), 7'b0000100, 7'b0, 1'b1, -1, ok);
    wait_idle(1000);
    check(pk_delivered[a] == 1 && pk_bad[a] == 1, "port reset: input reset did not close the packet as bad");
    check(busy_slots() == 0, "port reset: slot of the reset input not freed");
    b = new_packet(10, 0, 1 << 2);
    send_packet(3, 0, b, node(1, 2), node(3, -1), 7'b0000100, 7'b0, 1'b1, -1, ok);
    check(ok, "port reset: claim right after the reset refused");
    wait_idle(1000);
    check(pk_delivered[b] == 1, "port reset: packet after the reset");
    // output reset in mid-read: the packet is replayed whole
    a = new_packet(40, 1, 1 << 4);
    fork
      reset_pulse(4, 60, 2);
    join_none
    send_packet(6, 1, a, node(1, 2), node(3, -1), 7'b0010000, 7'b0, 1'b1, -1, ok);
    wait_idle(2000);
    check(pk_delivered[a] == 1 && pk_delivered_on[a] == 4, "port reset: output reset, packet not replayed whole");
    check(busy_slots() == 0, "port reset: slot not freed after the replay");
    $display("test port_reset: done, errors so far %0d", errors);
  endtask

  // a claim that meets the first cycles of a port reset leaves no slot behind
  task automatic test_reset_claim();
    bit ok;
    int a;
    int b;
    int leaked;
    leaked = 0;
    for (int d = 0; d < 4; d++) begin
      reset_all();
      a = new_packet(10, 0, 1 << 2);
      fork
        reset_pulse(3, d, 1);
      join_none
      send_packet(3, 0, a, node(1, 2), node(3, -1), 7'b0000100, 7'b0, 1'b1, -1, ok);
      repeat (6) @(negedge core_clk);
      wait_idle(1000);
      leaked += busy_slots();
      b = new_packet(10, 0, 1 << 2);
      send_packet(3, 0, b, node(1, 2), node(3, -1), 7'b0000100, 7'b0, 1'b1, -1, ok);
      check(ok, $sformatf("reset claim %0d: claim after the reset refused", d));
      wait_idle(1000);
      check(pk_delivered[b] == 1, $sformatf("reset claim %0d: packet after the reset not delivered", d));
    end
    check(leaked == 0, $sformatf("reset claim: %0d slots left busy after a port reset at the claim", leaked));
    $display("test reset_claim: done, errors so far %0d", errors);
  endtask

  task automatic test_throughput();
    bit ok;
    int ids [8];
    int gaps;
    real mean;
    reset_all();
    answer_delay = 20;
    port_enable[3] = 1'b0;
    for (int n = 0; n < 8; n++) begin
      ids[n] = new_packet(40, 0, 1 << 3);
      send_packet(n % 7, 0, ids[n], node(n, 3), node(3, n), 7'b0001000, 7'b0, 1'b1, -1, ok);
    end
    @(negedge core_clk);
    port_enable[3] = 1'b1;
    wait_idle(3000);
    for (int n = 0; n < 8; n++) begin
      check(pk_delivered[ids[n]] == 1, "throughput: packet lost");
    end
    check(start_count[3] == 8, "throughput: packet count");
    gaps = 0;
    for (int n = 1; n < start_count[3]; n++) begin
      if (start_times[3][n] - start_times[3][n - 1] != 160) begin
        gaps++;
      end
    end
    mean = real'(start_times[3][start_count[3] - 1] - start_times[3][0]) / real'(start_count[3] - 1);
    check(gaps == 0 && underflow[3] == 0, $sformatf("throughput: %0d intervals not 160, %0d empty frames", gaps, underflow[3]));
    $display("test throughput: mean start interval %0.2f cycles per 40-word packet, empty frames %0d", mean, underflow[3]);
  endtask

  // a claim while the previous packet of the input is open; the next packet follows without a gap
  task automatic ahead_claimer(input int p, input int v, input int id, input int open_id, input int early, output bit accepted);
    int taken_count;
    taken_count = 0;
    while (taken_count < pk_length[open_id] - (early > 0 ? early : 0)) begin
      @(negedge core_clk);
      taken_count += int'(in_word_taken[p][v]);
    end
    // negative: a claim in the cycle of the end or later
    if (early < 0) begin
      repeat (-early) @(negedge core_clk);
    end
    claim_slot(p, v, node(id % 16, 3), node(-1, 2), accepted);
  endtask

  bit ahead_done;
  bit ahead_ok;

  task automatic test_claim_ahead();
    int a;
    int b;
    int c;
    bit ok;
    bit ok_b;
    int gap;
    int worst_gap;
    reset_all();
    worst_gap = 0;
    for (int round = 0; round < 12; round++) begin
      automatic int early = 4 - 2 * (round % 6) + (round % 6 > 2 ? 3 : 0);
      automatic int v = round / 6;
      a = new_packet(12 + round, v, 1 << 4);
      b = new_packet(9 + round, v, 1 << 4);
      c = new_packet(8, v, 1 << 4);
      repeat (round) @(negedge core_clk);
      claim_slot(1, v, node(a % 16, 3), node(-1, 2), ok);
      check(ok, "claim ahead: first claim refused");
      ahead_done = 1'b0;
      fork
        begin
          ahead_claimer(1, v, b, a, early, ahead_ok);
          ahead_done = 1'b1;
        end
      join_none
      send_words(1, v, a, 7'b0010000, 7'b0, 1'b1, -1);
      while (!ahead_done) begin
        @(negedge core_clk);
      end
      ok_b = ahead_ok;
      if (trace) $display("claim ahead round %0d: early %0d, a %0d b %0d claimed at %0d", round, early, a, b, cycle);
      check(ok_b, $sformatf("claim ahead: claim %0d words before the end refused", early));
      if (early > 0) begin
        check(pk_first_take[b] < 0, "claim ahead: the next packet took a word before the end");
      end
      send_words(1, v, b, 7'b0010000, 7'b0, 1'b1, -1);
      gap = pk_first_take[b] - pk_last_take[a];
      if (early > 0) begin
        worst_gap = gap > worst_gap ? gap : worst_gap;
      end
      send_packet(1, v, c, node(c % 16, 3), node(-1, 2), 7'b0010000, 7'b0, 1'b1, -1, ok);
      wait_idle(1000);
      check(pk_delivered[a] == 1 && pk_delivered[b] == 1 && pk_delivered[c] == 1, $sformatf("claim ahead: round %0d deliveries", round));
      check(pk_first_out[a] < pk_first_out[b] && pk_first_out[b] < pk_first_out[c], "claim ahead: order");
    end
    // the input's clock of the tb adds two cycles to every end, so the buffer's own gap is at most 4
    check(worst_gap <= 6, $sformatf("claim ahead: %0d cycles between the last word and the next packet's word 0", worst_gap));
    $display("test claim_ahead: worst gap %0d cycles at the packet boundary, errors so far %0d", worst_gap, errors);
  endtask

  // an exception counts when its last word has been taken, a packet for this node does not
  task automatic test_route_eject();
    bit ok;
    int a;
    int b;
    reset_all();
    a = new_packet(10, 0, 1 << 6);
    pk_eject[a] = 1'b1;
    b = new_packet(10, 1, 1 << 6);
    send_packet(4, 0, a, node(1, 2), node(3, -1), 7'b1000000, 7'b0, 1'b1, -1, ok);
    send_packet(5, 1, b, node(1, 2), node(0, 0), 7'b1000000, 7'b0, 1'b1, -1, ok);
    wait_idle(600);
    repeat (2) @(negedge core_clk);
    check(pk_delivered[a] == 1 && pk_delivered[b] == 1, "route eject: deliveries");
    check(eject_events == 1, $sformatf("route eject: %0d eject events, expected 1", eject_events));
    $display("test route_eject: done, errors so far %0d", errors);
  endtask

  initial begin
    if ($test$plusargs("trace")) trace = 1;
    test_basic();
    test_cut_through();
    test_mixed();
    test_partners();
    test_partner_reads();
    test_slow_writer();
    test_full_nack();
    test_stalled_nack();
    test_replay();
    test_bad_input();
    test_nofar();
    test_age_eject();
    test_port_reset();
    test_reset_claim();
    test_throughput();
    test_claim_ahead();
    test_route_eject();
    if (errors == 0) begin
      $display("PASS tb_buffer (%0d cycles)", cycle);
    end else begin
      $display("FAIL tb_buffer: %0d errors", errors);
      $fatal(1, "tb_buffer failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_buffer: time-out");
    $fatal(1, "tb_buffer time-out");
  end

endmodule
