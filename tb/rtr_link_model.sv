`timescale 1ns/1ps

module rtr_link_model
  import rtr_bench_packet_pkg::*;
  import rtr_bench_scoreboard_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit OWNER = 0,
  parameter real PPM = 0.0,
  parameter real PHASE_NS = 0.0,
  parameter real LAUNCH_NS = 3.0
) (
  output logic clock,
  output logic [15:0] data,
  output logic valid,
  output logic last,
  output logic prio,
  output logic arb,
  output logic ack,
  output logic nack,
  output logic ackvc,
  output logic ackseq,
  input logic peer_clock,
  input logic [15:0] peer_data,
  input logic peer_valid,
  input logic peer_last,
  input logic peer_prio,
  input logic peer_oe,
  input logic peer_arb,
  input logic peer_ack,
  input logic peer_nack,
  input logic peer_ackvc,
  input logic peer_ackseq
);

  localparam real LINK_NS = 15.0 * (1.0 + PPM * 1.0e-6);

  typedef enum int {HOLD, GRANTED, RECLAIM, RECLAIM_WAIT} owner_state_t;
  typedef enum int {IDLE, REQUESTING, SENDING, RELEASING, WAIT_GRANT_LOW} requester_state_t;

  // clock
  real next_edge_ns;

  initial begin
    clock = 1'b0;
    next_edge_ns = PHASE_NS + LINK_NS / 2.0;
    forever begin
      #(next_edge_ns - $realtime);
      if (clock_run[PORT] || clock)
        clock = ~clock;
      next_edge_ns = next_edge_ns + LINK_NS / 2.0;
    end
  end

  // sender state
  bench_packet current[2];
  logic [31:0] current_words[2][$];
  bit current_bad[2];
  int word_index[2];
  bit high_half[2];
  bit sequence_bit[2];
  sent_copy unanswered[2][$];
  sent_copy current_entry[2];
  longint backoff_until[2];
  longint tx_cycle;
  int valid_run;
  bit oe;
  owner_state_t owner_state;
  requester_state_t requester_state;
  int wait_count;
  bit arb_sync;
  bit arb_seen;
  bit peer_packet_ended;
  bit last_sent_valid;
  bit peer_valid_last;
  bit peer_granted;
  real peer_sample_ns;
  real stale_until_ns[2];
  bit second_answered[2];
  int idle_drive;
  real peer_grant_ns;
  real arb_rise_ns;
  real arb_fall_ns;

  // answers to send
  int answer_vc[$];
  int answer_seq[$];
  int answer_nack[$];
  longint answer_ready[$];

  // receiver state
  bit rx_half[2];
  logic [15:0] rx_low[2];
  logic [31:0] rx_words[2][$];
  real rx_start_ns[2];
  int rx_policy[2];
  bit rx_seq_known[2];
  bit rx_seq_next[2];
  bit peer_arb_capture;
  bit peer_arb_last;
  bit peer_oe_last;
  real peer_launch_ns;
  real peer_end_ns;
  real quiet_until_ns;

  localparam int POLICY_NORMAL = 0;
  localparam int POLICY_EARLY = 1;
  localparam int POLICY_LATE = 2;
  localparam int POLICY_SILENT = 3;

  initial begin
    data = '0;
    valid = 1'b0;
    last = 1'b0;
    prio = 1'b0;
    arb = 1'b0;
    ack = 1'b0;
    nack = 1'b0;
    ackvc = 1'b0;
    ackseq = 1'b0;
    oe = 1'b0;
    tx_cycle = 0;
    valid_run = 0;
    owner_state = HOLD;
    requester_state = IDLE;
    wait_count = 0;
    arb_sync = 1'b0;
    arb_seen = 1'b0;
    peer_packet_ended = 1'b0;
    last_sent_valid = 1'b0;
    peer_valid_last = 1'b0;
    peer_granted = 1'b0;
    peer_grant_ns = 0.0;
    idle_drive = 0;
    peer_sample_ns = 0.0;
    stale_until_ns[0] = 0.0;
    stale_until_ns[1] = 0.0;
    second_answered[0] = 1'b0;
    second_answered[1] = 1'b0;
    arb_rise_ns = 0.0;
    arb_fall_ns = -1000.0;
    peer_arb_capture = 1'b0;
    peer_arb_last = 1'b0;
    peer_oe_last = 1'b0;
    peer_launch_ns = 0.0;
    peer_end_ns = 0.0;
    quiet_until_ns = 0.0;
    for (int v = 0; v < 2; v++) begin
      current[v] = null;
      current_bad[v] = 1'b0;
      word_index[v] = 0;
      high_half[v] = 1'b0;
      sequence_bit[v] = 1'b0;
      backoff_until[v] = 0;
      rx_half[v] = 1'b0;
      rx_low[v] = '0;
      rx_start_ns[v] = 0.0;
      rx_policy[v] = POLICY_NORMAL;
      rx_seq_known[v] = 1'b0;
      rx_seq_next[v] = 1'b0;
    end
  end

  function automatic bit can_start(input int v);
    return current[v] == null && sendq[PORT][v].size() > 0 && unanswered[v].size() < 2 &&
           !sender_pause[PORT] && backoff_until[v] <= tx_cycle;
  endfunction

  function automatic bit in_packet();
    return current[0] != null || current[1] != null;
  endfunction

  function automatic bit has_work();
    return in_packet() || can_start(0) || can_start(1);
  endfunction

  // forget the link state after a reset at either end; unanswered packets are sent again
  function automatic void resync();
    for (int v = 0; v < 2; v++) begin
      if (current[v] != null && current[v].truncate_after == 0)
        sendq[PORT][v].push_front(current[v]);
      current[v] = null;
      high_half[v] = 1'b0;
      while (unanswered[v].size() > 0) begin
        if (!unanswered[v][$].packet.bad_length && unanswered[v][$].packet != sendq[PORT][v][0])
          sendq[PORT][v].push_front(unanswered[v][$].packet);
        void'(unanswered[v].pop_back());
      end
      rx_half[v] = 1'b0;
      rx_words[v].delete();
      rx_seq_known[v] = 1'b0;
      second_answered[v] = 1'b0;
      backoff_until[v] = tx_cycle + 4;
    end
    answer_vc.delete();
    answer_seq.delete();
    answer_nack.delete();
    answer_ready.delete();
    quiet_until_ns = $realtime + 20.0 * LINK_NS;
    peer_packet_ended = 1'b0;
  endfunction

  // one flit, or an idle flit when nothing can go
  function automatic void send_flit(output logic [15:0] flit, output logic flit_valid, output logic flit_last,
                                    output logic flit_prio);
    int v;
    int index;
    sent_copy entry;
    bench_packet embedded;
    flit = '0;
    flit_valid = 1'b0;
    flit_last = 1'b0;
    flit_prio = 1'b0;
    if (valid_run >= 1000) begin
      valid_run = 0;
      return;
    end
    v = -1;
    if (high_half[0])
      v = 0;
    else if (high_half[1])
      v = 1;
    else if (current[1] != null || can_start(1))
      v = 1;
    else if (current[0] != null || can_start(0))
      v = 0;
    if (v < 0) begin
      valid_run = 0;
      return;
    end
    if (current[v] == null) begin
      current[v] = sendq[PORT][v].pop_front();
      current_bad[v] = current[v].corrupt_copies > 0 || current[v].bad_length;
      current_words[v] = current[v].copy(sequence_bit[v]);
      word_index[v] = 0;
      high_half[v] = 1'b0;
      entry = new(current[v], sequence_bit[v], current_bad[v], $realtime + LINK_NS / 2.0);
      unanswered[v].push_back(entry);
      current_entry[v] = entry;
      copy_started(current[v].tag, current_words[v], current_bad[v] || current[v].truncate_after > 0, entry.start_ns);
      sequence_bit[v] = ~sequence_bit[v];
    end
    index = word_index[v];
    flit = high_half[v] ? current_words[v][index][31:16] : current_words[v][index][15:0];
    if (trace)
      note($sformatf("link %0d sends packet %0d word %0d %s half %h", PORT, current[v].tag, index, high_half[v] ? "high" : "low", flit));
    flit_valid = 1'b1;
    flit_prio = v[0];
    flit_last = high_half[v] && index == current_words[v].size() - 1;
    valid_run++;
    if (high_half[v]) begin
      word_index[v]++;
      if (current[v].embed != null && index == current[v].embed_after) begin
        embedded = current[v].embed;
        current[v].embed = null;
        sendq[PORT][1 - v].push_front(embedded);
      end
      if (flit_last) begin
        current_entry[v].complete = 1'b1;
        current_entry[v].end_ns = $realtime + LINK_NS / 2.0;
        current[v] = null;
      end else if (current[v].truncate_after > 0 && word_index[v] == current[v].truncate_after) begin
        // the neighbour resets here: no answer will come and its sequence bit restarts
        note($sformatf("link %0d stops packet %0d after word %0d", PORT, current[v].tag, word_index[v]));
        foreach (unanswered[v][i])
          if (unanswered[v][i] == current_entry[v]) begin
            unanswered[v].delete(i);
            break;
          end
        current[v] = null;
        sequence_bit[0] = 1'b0;
        sequence_bit[1] = 1'b0;
      end
    end
    high_half[v] = ~high_half[v];
  endfunction

  // answers and their time-out
  function automatic void answer_step(output logic a, output logic n, output logic avc, output logic aseq);
    int pick;
    sent_copy entry;
    a = 1'b0;
    n = 1'b0;
    avc = 1'b0;
    aseq = 1'b0;
    pick = -1;
    for (int i = 0; i < answer_vc.size(); i++)
      if (answer_hold[PORT] >= 0 && answer_ready[i] <= tx_cycle && answer_vc[i] == 1) begin
        pick = i;
        break;
      end
    if (pick < 0)
      for (int i = 0; i < answer_vc.size(); i++)
        if (answer_hold[PORT] >= 0 && answer_ready[i] <= tx_cycle && answer_vc[i] == 0) begin
          pick = i;
          break;
        end
    if (pick >= 0) begin
      a = !answer_nack[pick][0];
      n = answer_nack[pick][0];
      avc = answer_vc[pick][0];
      aseq = answer_seq[pick][0];
      answer_vc.delete(pick);
      answer_seq.delete(pick);
      answer_nack.delete(pick);
      answer_ready.delete(pick);
    end
    for (int v = 0; v < 2; v++)
      if (unanswered[v].size() > 0 && unanswered[v][0].complete &&
          $realtime - unanswered[v][0].end_ns > sender_timeout_cycles[PORT] * core_period_ns) begin
        entry = unanswered[v].pop_front();
        stale_until_ns[v] = $realtime + sender_timeout_cycles[PORT] * core_period_ns;
        if (second_answered[v] && unanswered[v].size() > 0) begin
          sent_copy second;
          second = unanswered[v].pop_front();
          copy_timed_out(second.packet.tag, PORT);
          if (!second.packet.bad_length)
            sendq[PORT][v].push_front(second.packet);
        end
        second_answered[v] = 1'b0;
        copy_timed_out(entry.packet.tag, PORT);
        if (!entry.packet.bad_length)
          sendq[PORT][v].push_front(entry.packet);
      end
  endfunction

  // transmit side, on the own clock
  logic [15:0] next_data;
  logic next_valid;
  logic next_last;
  logic next_prio;
  logic next_ack;
  logic next_nack;
  logic next_ackvc;
  logic next_ackseq;
  logic next_arb;
  logic next_oe;

  always @(negedge clock)
    arb_sync = peer_arb_capture;

  always @(posedge clock) begin
    tx_cycle++;
    arb_seen = arb_sync;
    next_data = '0;
    next_valid = 1'b0;
    next_last = 1'b0;
    next_prio = 1'b0;
    next_arb = arb;
    next_oe = oe;
    if (resync_request[PORT]) begin
      resync();
      resync_request[PORT] = 1'b0;
      next_oe = 1'b0;
      next_arb = 1'b0;
      owner_state = HOLD;
      requester_state = WAIT_GRANT_LOW;
    end else if (OWNER) begin
      case (owner_state)
        HOLD: begin
          if (oe && !in_packet() && (arb_seen || !(can_start(0) || can_start(1)))) begin
            // the last driven cycle carries an idle flit
            if (last_sent_valid)
              next_oe = 1'b1;
            else
              next_oe = 1'b0;
          end else if (!oe && arb_seen && !in_packet()) begin
            next_arb = 1'b1;
            owner_state = GRANTED;
          end else if (has_work()) begin
            next_oe = 1'b1;
            send_flit(next_data, next_valid, next_last, next_prio);
          end
        end
        GRANTED: begin
          if (!arb_seen) begin
            next_arb = 1'b0;
            wait_count = 2;
            owner_state = RECLAIM_WAIT;
          end else if (peer_packet_ended && (can_start(0) || can_start(1))) begin
            next_arb = 1'b0;
            owner_state = RECLAIM;
          end
        end
        RECLAIM: begin
          if (!arb_seen) begin
            wait_count = 2;
            owner_state = RECLAIM_WAIT;
          end
        end
        default: begin
          wait_count--;
          if (wait_count <= 0)
            owner_state = HOLD;
        end
      endcase
      peer_packet_ended = 1'b0;
    end else begin
      case (requester_state)
        IDLE: begin
          if (has_work()) begin
            next_arb = 1'b1;
            requester_state = REQUESTING;
          end
        end
        REQUESTING: begin
          if (arb_seen) begin
            next_oe = 1'b1;
            requester_state = SENDING;
            send_flit(next_data, next_valid, next_last, next_prio);
          end
        end
        SENDING: begin
          if (!in_packet() && (!arb_seen || !(can_start(0) || can_start(1)))) begin
            if (!last_sent_valid) begin
              next_oe = 1'b0;
              requester_state = RELEASING;
            end
          end else
            send_flit(next_data, next_valid, next_last, next_prio);
        end
        RELEASING: begin
          next_arb = 1'b0;
          wait_count = 4;
          requester_state = WAIT_GRANT_LOW;
        end
        default: begin
          // request stays low long enough for the owner's synchronizer to see it
          wait_count--;
          if (!arb_seen && wait_count <= 0)
            requester_state = IDLE;
        end
      endcase
    end
    answer_step(next_ack, next_nack, next_ackvc, next_ackseq);
    last_sent_valid = next_valid;

    #(LAUNCH_NS);
    if (trace && (next_arb != arb || next_oe != oe))
      note($sformatf("link %0d drives arb %b oe %b", PORT, next_arb, next_oe));
    if (next_arb && !arb)
      arb_rise_ns = $realtime;
    if (!next_arb && arb)
      arb_fall_ns = $realtime;
    data = next_data;
    valid = next_valid;
    last = next_last;
    prio = next_prio;
    arb = next_arb;
    oe = next_oe;
    ack = next_ack;
    nack = next_nack;
    ackvc = next_ackvc;
    ackseq = next_ackseq;
    model_busy[PORT] = busy();
  end

  // both ends never drive the shared wires at once
  always @(peer_oe or oe)
    if (monitors_armed && peer_oe && oe && $realtime > relaxed_until_ns)
      fail($sformatf("link %0d: both ends drive the data wires", PORT));

  always @(negedge peer_clock)
    peer_launch_ns = $realtime;

  // answers from the device for packets sent to it
  function automatic void take_answer(input bit is_nack, input int v, input bit seq);
    sent_copy entry;
    if (unanswered[v].size() == 0) begin
      if ($realtime > quiet_until_ns && $realtime > stale_until_ns[v])
        fail($sformatf("input %0d answered channel %0d with nothing unanswered", PORT, v));
      return;
    end
    entry = unanswered[v][0];
    if (entry.sequence_bit != seq) begin
      // the oldest copy may have been dropped by a receiver leaving reset; the answer is then stale, and the
      // oldest copy's timeout replays both
      if (unanswered[v].size() > 1 && unanswered[v][1].sequence_bit == seq)
        second_answered[v] = 1'b1;
      else if ($realtime > quiet_until_ns && $realtime > stale_until_ns[v])
        fail($sformatf("input %0d answered packet %0d with sequence bit %0d, sent with %0d", PORT, entry.packet.tag, seq, entry.sequence_bit));
      return;
    end
    second_answered[v] = 1'b0;
    void'(unanswered[v].pop_front());
    copy_answered(entry.packet.tag, is_nack, !entry.complete, entry.bad, PORT);
    if (is_nack) begin
      if (!entry.packet.bad_length)
        sendq[PORT][v].push_front(entry.packet);
      backoff_until[v] = tx_cycle + 8;
    end else if (PORT < 3)
      starts[PORT].push_back(entry.start_ns);
  endfunction

  function automatic void queue_answer(input int v, input bit seq, input bit is_nack);
    answer_vc.push_back(v);
    answer_seq.push_back(int'(seq));
    answer_nack.push_back(int'(is_nack));
    answer_ready.push_back(tx_cycle + 1 + longint'(answer_hold[PORT] > 0 ? answer_hold[PORT] : 0));
  endfunction

  function automatic void finish_packet(input int v);
    logic [31:0] words[$];
    bit good;
    bit acked;
    words = rx_words[v];
    good = crc_good(words) && int'(words[1][5:0]) == words.size() && words.size() >= 8;
    acked = 1'b0;
    case (rx_policy[v])
      POLICY_EARLY: ;
      POLICY_SILENT: ;
      POLICY_LATE: queue_answer(v, words[0][31], 1'b1);
      default: begin
        queue_answer(v, words[0][31], !good);
        acked = good;
      end
    endcase
    delivered(PORT, words, good, acked, rx_start_ns[v]);
    if (acked && PORT >= 3)
      starts[PORT].push_back(rx_start_ns[v]);
    rx_words[v].delete();
  endfunction

  // until the first core reset has ended, the monitor only follows the outputs, and keeps no word of them
  function automatic void monitor_idle();
    peer_arb_capture = peer_arb;
    for (int v = 0; v < 2; v++) begin
      rx_half[v] = 1'b0;
      rx_words[v].delete();
      rx_seq_known[v] = 1'b0;
    end
    peer_granted = 1'b0;
    idle_drive = 0;
    peer_arb_last = peer_arb;
    peer_oe_last = peer_oe;
    peer_valid_last = peer_valid;
    peer_sample_ns = $realtime;
  endfunction

  // receive side, on the device's forwarded clock
  always @(posedge peer_clock)
    if (!monitors_armed)
      monitor_idle();
    else begin
    int v;
    logic [31:0] word;
    bit boundary;
    peer_arb_capture = peer_arb;
    boundary = !rx_half[0] && !rx_half[1] && rx_words[0].size() == 0 && rx_words[1].size() == 0;

    if (peer_valid && !peer_oe)
      fail($sformatf("output %0d: valid flit without tx_oe", PORT));
    if (peer_ack && peer_nack)
      fail($sformatf("output %0d: ack and nack together", PORT));
    if (!peer_oe && peer_oe_last && peer_valid_last && $realtime > relaxed_until_ns && $realtime - peer_sample_ns < 1.5 * LINK_NS)
      fail_once($sformatf("%0d closing idle", PORT), $sformatf("output %0d: last cycle with tx_oe carried a valid flit instead of an idle one", PORT));

    if (trace && (peer_valid || peer_ack || peer_nack || peer_arb != peer_arb_last || peer_oe != peer_oe_last))
      note($sformatf("link %0d receives valid %b data %h last %b prio %b oe %b arb %b ack %b nack %b", PORT, peer_valid,
                     peer_data, peer_last, peer_prio, peer_oe, peer_arb, peer_ack, peer_nack));

    // arbitration checks
    // the forwarded clock stops during a core reset, so edges across the gap are not compared
    if ($realtime <= relaxed_until_ns || $realtime - peer_sample_ns > 1.5 * LINK_NS)
      ;
    else if (!OWNER) begin
      if (peer_valid && peer_arb)
        fail_once($sformatf("%0d flit while granting", PORT), $sformatf("owner port %0d sent a flit while granting", PORT));
      if (peer_arb && !peer_arb_last && (peer_oe || peer_oe_last))
        fail_once($sformatf("%0d grant after tx_oe", PORT), $sformatf("owner port %0d raised GRANT less than one cycle after tx_oe", PORT));
      if (peer_arb && !peer_arb_last && !boundary)
        fail_once($sformatf("%0d grant inside a packet", PORT), $sformatf("owner port %0d raised GRANT inside a packet", PORT));
      if (peer_arb && !peer_granted) begin
        peer_granted = 1'b1;
        peer_grant_ns = $realtime;
      end
      if (peer_oe && !peer_oe_last && peer_granted && ((arb && arb_fall_ns < peer_grant_ns) || $realtime - arb_fall_ns < 2.0 * LINK_NS) &&
          $realtime > quiet_until_ns)
        fail_once($sformatf("%0d early reclaim", PORT), $sformatf("owner port %0d took the channel back before REQUEST had been low for two cycles", PORT));
      if (peer_oe && !peer_valid && boundary && !peer_valid_last)
        idle_drive++;
      else
        idle_drive = 0;
      if (idle_drive == 4)
        fail_once($sformatf("%0d idle owner drives", PORT), $sformatf("owner port %0d keeps tx_oe at 1 while idle", PORT));
      if (peer_valid && boundary && arb && arb_rise_ns + 4.0 * LINK_NS < peer_end_ns && peer_end_ns > 0.0)
        fail_once($sformatf("%0d no grant at packet end", PORT), $sformatf("owner port %0d started another packet instead of granting the waiting REQUEST", PORT));
    end else begin
      if (peer_oe && !peer_oe_last && !arb)
        fail_once($sformatf("%0d drive without grant", PORT), $sformatf("requester port %0d drove the channel without GRANT", PORT));
      if (!peer_arb && peer_arb_last && (peer_oe || peer_oe_last))
        fail_once($sformatf("%0d request after tx_oe", PORT), $sformatf("requester port %0d dropped REQUEST less than one cycle after tx_oe", PORT));
      if (peer_valid && boundary && !arb && $realtime - arb_fall_ns > 4.0 * LINK_NS)
        fail_once($sformatf("%0d packet after grant fell", PORT), $sformatf("requester port %0d started a packet after GRANT had fallen", PORT));
    end
    if (peer_oe)
      peer_granted = 1'b0;
    peer_arb_last = peer_arb;
    peer_oe_last = peer_oe;
    peer_valid_last = peer_valid;
    peer_sample_ns = $realtime;

    // answers
    if (peer_ack || peer_nack)
      take_answer(peer_nack, int'(peer_ackvc), peer_ackseq);

    // flits
    if (peer_valid) begin
      v = int'(peer_prio);
      if (rx_half[1 - v])
        fail($sformatf("output %0d switched channel inside a word", PORT));
      if (!rx_half[v]) begin
        if (peer_last)
          fail($sformatf("output %0d: last on the low half of a word", PORT));
        rx_low[v] = peer_data;
        rx_half[v] = 1'b1;
        if (rx_words[v].size() == 0) begin
          rx_start_ns[v] = peer_launch_ns;
          if (rx_words[1 - v].size() > 0)
            interleaves[PORT]++;
        end
      end else begin
        word = {peer_data, rx_low[v]};
        rx_half[v] = 1'b0;
        rx_words[v].push_back(word);
        if (rx_words[v].size() == 1 && peer_last) begin
          // a bad copy of word 0 alone sends its crc word in place of word 0
          rx_seq_next[v] = ~rx_seq_next[v];
          rx_policy[v] = POLICY_NORMAL;
        end else if (rx_words[v].size() == 1) begin
          if (word[15] != v[0])
            fail($sformatf("output %0d: priority bit %0d on channel %0d", PORT, word[15], v));
          if (rx_seq_known[v] && word[31] != rx_seq_next[v])
            fail($sformatf("output %0d: sequence bit %0d on channel %0d, expected %0d", PORT, word[31], v, rx_seq_next[v]));
          rx_seq_known[v] = 1'b1;
          rx_seq_next[v] = ~word[31];
          rx_policy[v] = POLICY_NORMAL;
          if (early_nack[PORT] > 0) begin
            early_nack[PORT]--;
            rx_policy[v] = POLICY_EARLY;
            queue_answer(v, word[31], 1'b1);
          end else if (silent[PORT] > 0) begin
            silent[PORT]--;
            rx_policy[v] = POLICY_SILENT;
          end else if (nack_all[PORT] || late_nack[PORT] > 0) begin
            if (late_nack[PORT] > 0)
              late_nack[PORT]--;
            rx_policy[v] = POLICY_LATE;
          end
        end
        if (peer_last) begin
          peer_end_ns = $realtime;
          if (OWNER)
            peer_packet_ended = 1'b1;
          finish_packet(v);
          model_busy[PORT] = busy();
        end else if (rx_words[v].size() > 40) begin
          fail($sformatf("output %0d: packet longer than 40 words without last", PORT));
          rx_words[v].delete();
        end
      end
    end
  end

  function automatic bit busy();
    return in_packet() || unanswered[0].size() > 0 || unanswered[1].size() > 0 || answer_vc.size() > 0 ||
           rx_words[0].size() > 0 || rx_words[1].size() > 0 || sendq[PORT][0].size() > 0 || sendq[PORT][1].size() > 0;
  endfunction

endmodule
