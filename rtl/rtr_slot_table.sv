module rtr_slot_table
  import rtr_pkg::*;
#(
  parameter int SLOTS = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           cfg_age_interval,
  input  logic [6:0]            port_reset,
  input  logic [6:0]            port_disabled,

  input  logic [6:0][1:0]       in_claim_req,
  input  logic [6:0][1:0][14:0] in_claim_sender,
  input  logic [6:0][1:0][14:0] in_claim_dest,
  output logic [6:0][1:0]       in_claim_done,
  output logic [6:0][1:0]       in_claim_ok,
  input  logic [6:0][1:0]       in_word_valid,
  output logic [6:0][1:0]       in_word_taken,
  input  logic [6:0][1:0]       in_route_valid,
  input  logic [6:0][1:0][6:0]  in_route_best,
  input  logic [6:0][1:0][6:0]  in_route_nofar,
  input  logic [6:0][1:0]       in_route_fault,
  input  logic [6:0][1:0]       in_route_eject,
  input  logic [6:0][1:0]       in_end_valid,
  input  logic [6:0][1:0]       in_end_good,

  input  logic [6:0][1:0]       out_word_ready,
  input  logic [6:0][1:0]       out_ack,
  input  logic [6:0][1:0]       out_nack,

  output logic [SLOTS-1:0]      slot_ready,
  output logic [SLOTS-1:0]      slot_bad_next,
  output logic [SLOTS-1:0][6:0] slot_best,
  output logic [SLOTS-1:0][6:0] slot_nofar,
  input  logic [SLOTS-1:0]      grant,
  input  logic [SLOTS-1:0][2:0] grant_output,
  input  logic [SLOTS-1:0]      grant_second,
  input  logic [SLOTS-1:0]      grant_nofar,
  input  logic [SLOTS-1:0]      stall,
  input  logic [SLOTS-1:0]      present_request,
  input  logic [6:0]            output_granted,
  output logic [6:0][1:0]       issue_last,

  output logic [6:0]            port_vc,
  output logic [7:0]            bank_vc,
  output logic [7:0]            write_enable,
  output logic [7:0][7:0]       write_address,
  output logic [7:0][6:0]       write_port_next,
  output logic [7:0]            read_enable,
  output logic [7:0][7:0]       read_address,
  output logic [7:0][2:0]       read_output,
  output logic [7:0][5:0]       read_index,
  output logic [7:0]            read_last,
  output logic [7:0]            read_bad,
  output logic [7:0]            read_nofar,
  output logic [7:0]            read_fault,
  output logic [SLOTS-1:0]      fresh_read,
  output logic [7:0][2:0]       fresh_output,

  output logic [6:0]            out_wanted,
  output logic                  ev_eject,
  output logic [6:0]            ev_pkt_out
);

  localparam int BANK_SLOTS = SLOTS / NBANKS;
  localparam int PAIRS = NPORTS * NVC;

  function automatic int slot_phase(int s);
    int k;
    k = s % BANK_SLOTS;
    if (k == BANK_SLOTS - 1) begin
      return 3;
    end
    return k % 3;
  endfunction

  function automatic int phase_low(int f);
    if (f == 3) begin
      return BANK_SLOTS - 1;
    end
    return f;
  endfunction

  function automatic bit phase_has_high(int f);
    return (f < 3) && (f + 3 <= BANK_SLOTS - 2);
  endfunction

  function automatic int phase_slot(int b, int f, bit high);
    if (high && phase_has_high(f)) begin
      return b * BANK_SLOTS + phase_low(f) + 3;
    end
    return b * BANK_SLOTS + phase_low(f);
  endfunction

  function automatic bit is_priority(int s);
    return (s % BANK_SLOTS) == BANK_SLOTS - 1;
  endfunction

  function automatic bit has_partner(int s);
    int k;
    k = s % BANK_SLOTS;
    if (k == BANK_SLOTS - 1) begin
      return 1'b0;
    end
    return (k + 3 <= BANK_SLOTS - 2) || (k >= 3);
  endfunction

  function automatic int partner_of(int s);
    int k;
    k = s % BANK_SLOTS;
    if (k + 3 <= BANK_SLOTS - 2) begin
      return s + 3;
    end
    if (k >= 3) begin
      return s - 3;
    end
    return s;
  endfunction

  function automatic logic [SLOTS-1:0] lowest(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic pick7(logic [6:0] bits, logic [2:0] index);
    logic pair01;
    logic pair23;
    logic pair45;
    logic low;
    logic high;
    pair01 = index[0] ? bits[1] : bits[0];
    pair23 = index[0] ? bits[3] : bits[2];
    pair45 = index[0] ? bits[5] : bits[4];
    low = index[1] ? pair23 : pair01;
    high = index[1] ? bits[6] : pair45;
    return index[2] ? high : low;
  endfunction

  function automatic logic [2:0] encode_port(logic [PAIRS-1:0] pick);
    logic [2:0] port;
    port = '0;
    for (int q = 0; q < PAIRS; q++) begin
      port = port | (3'(q / 2) & {3{pick[q]}});
    end
    return port;
  endfunction

  // Prefer the phase two cycles on from the base, when the input first offers word 0 after
  // the answer or after the end of its open packet; a later phase leaves a gap at the packet
  // boundary that the input never makes up at the link rate. Priority slots all have phase 3.
  function automatic logic [3:0] choose_phase(logic [1:0] base, logic [3:0] open, logic priority_class);
    logic [3:0] in_turn;
    logic [3:0] turn;
    logic [3:0] choice;
    for (int d = 0; d < 4; d++) begin
      in_turn[d] = open[2'(base + 2'(d + 2))] & (2'(base + 2'(d + 2)) != 2'd3);
    end
    turn[0] = in_turn[0];
    turn[1] = in_turn[1] & ~in_turn[0];
    turn[2] = in_turn[2] & ~(|in_turn[1:0]);
    turn[3] = in_turn[3] & ~(|in_turn[2:0]);
    choice = '0;
    for (int d = 0; d < 4; d++) begin
      choice[2'(base + 2'(d + 2))] = turn[d];
    end
    if (priority_class) begin
      choice = {open[3], 3'b000};
    end
    return choice;
  endfunction

  function automatic logic [PAIRS-1:0] priority_pairs();
    logic [PAIRS-1:0] bits;
    for (int q = 0; q < PAIRS; q++) begin
      bits[q] = q % 2 == 1;
    end
    return bits;
  endfunction

  localparam logic [PAIRS-1:0] PRIORITY_PAIRS = priority_pairs();

  // slot state
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       writing;
  logic [SLOTS-1:0]       writing_q;
  logic [SLOTS-1:0]       ahead;
  logic [SLOTS-1:0]       good;
  logic [SLOTS-1:0][2:0]  writer;
  logic [SLOTS-1:0][5:0]  write_count;
  logic [SLOTS-1:0]       one_written;
  logic [SLOTS-1:0]       two_written;
  logic [SLOTS-1:0][14:0] sender;
  logic [SLOTS-1:0][14:0] dest;
  logic [SLOTS-1:0]       route_valid;
  logic [SLOTS-1:0][6:0]  best;
  logic [SLOTS-1:0][6:0]  nofar;
  logic [SLOTS-1:0]       fault;
  logic [SLOTS-1:0]       exception;
  logic [SLOTS-1:0]       stalled;
  logic [SLOTS-1:0]       owned;
  logic [SLOTS-1:0]       held;
  logic [SLOTS-1:0]       second;
  logic [SLOTS-1:0][2:0]  reader;
  logic [SLOTS-1:0]       used_nofar;
  logic [SLOTS-1:0][5:0]  read_count;
  logic [SLOTS-1:0][1:0]  backoff;
  logic [SLOTS-1:0][2:0]  age;

  // A claimed slot is marked writing without the stalled match. A refused claim masks the
  // mark in the next cycle, which then clears it, so the match stays off the slot registers.
  logic [SLOTS-1:0]       claim_init_q;
  logic                   refused_q;

  assign writing = writing_q & ~(claim_init_q & {SLOTS{refused_q}});

  // the slot that takes words, routes and ends for its input
  logic [SLOTS-1:0]       filling;

  assign filling = writing & ~ahead;

  // timers
  logic [3:0]  phase_hit;
  logic [1:0]  frame_count;
  logic        backoff_tick;
  logic [15:0] age_count;
  logic        age_wrap;
  logic        age_tick;
  logic        age_enabled;

  // Phase copies, reset and advanced together with the frame phase. Every bank and every
  // port has a one-hot copy of its own, because one counter driving all the selects gave
  // the write, issue and grant paths a deep buffer tree.
  logic [1:0]             current_phase;
  logic [NBANKS-1:0][3:0] bank_hot;
  logic [6:0][3:0]        port_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_phase <= '0;
      bank_hot <= {NBANKS{4'b0001}};
      port_hot <= {7{4'b0001}};
    end else begin
      current_phase <= current_phase + 2'd1;
      for (int b = 0; b < NBANKS; b++) begin
        bank_hot[b] <= {bank_hot[b][2:0], bank_hot[b][3]};
      end
      for (int p = 0; p < 7; p++) begin
        port_hot[p] <= {port_hot[p][2:0], port_hot[p][3]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NBANKS; b++) begin
      bank_vc[b] = bank_hot[b][3];
    end
    for (int p = 0; p < 7; p++) begin
      port_vc[p] = port_hot[p][3];
    end
    for (int i = 0; i < 4; i++) begin
      phase_hit[i] = current_phase == 2'(i);
    end
  end

  // Port resets and answers are taken one cycle late, as in the allocator, so that the
  // reset from the registers and the synchronized link state fan out from a flop here.
  // Only the claim answer sees the reset at once, because an input keeps its claim
  // through a reset until answered.
  logic [6:0]      reset_q;
  logic [6:0]      disabled_q;
  logic [6:0]      reader_stop;
  logic [6:0][1:0] ack_q;
  logic [6:0][1:0] nack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= '0;
      disabled_q <= '0;
      ack_q <= '0;
      nack_q <= '0;
    end else begin
      reset_q <= port_reset;
      disabled_q <= port_disabled;
      ack_q <= out_ack;
      nack_q <= out_nack;
    end
  end

  // A disabled output ends its reads at once, as a reset output does, and its readers wait for
  // the back-off. Its answers still count, so an ACK that meets the disable frees the slot.
  assign reader_stop = reset_q | disabled_q;

  // back-off counts frames in fours, age counts frames up to the interval
  assign backoff_tick = phase_hit[3] & (frame_count == 2'd3);
  assign age_wrap = (17'(age_count) + 17'd1) >= 17'(cfg_age_interval);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      age_count <= '0;
      age_tick <= 1'b0;
      age_enabled <= 1'b0;
    end else begin
      if (phase_hit[3]) begin
        frame_count <= frame_count + 2'd1;
      end
      if (cfg_age_interval == 16'd0) begin
        age_count <= '0;
      end else if (phase_hit[3]) begin
        age_count <= age_wrap ? 16'd0 : age_count + 16'd1;
      end
      age_tick <= phase_hit[3] & age_wrap & (cfg_age_interval != 16'd0);
      age_enabled <= cfg_age_interval != 16'd0;
    end
  end

  // claim in two stages
  // The first stage arbitrates and registers the picked word 0 fields. The second
  // matches them against the stalled slots, picks the slot and answers, so a claim
  // is answered at the second edge after it is picked.
  logic [PAIRS-1:0]       claim_request;
  logic [PAIRS-1:0]       claim_allow;
  logic [PAIRS-1:0]       claim_pick;
  logic [PAIRS-1:0]       pick_q;
  logic [14:0]            pick_sender;
  logic [14:0]            pick_dest;
  logic [PAIRS-1:0]       claim_done_next;
  logic [PAIRS-1:0]       end_by_pair;
  logic [PAIRS-1:0]       pair_reset;
  logic                   claim_live;
  logic [2:0]             claim_port;
  logic                   claim_priority;
  logic [14:0]            claim_sender;
  logic [14:0]            claim_dest;
  logic [14:0]            claim_sender_d;
  logic [14:0]            claim_dest_d;
  logic                   claim_open;
  logic                   claim_refused;
  logic                   claim_ok;
  logic                   answer_ok;
  logic [SLOTS-1:0]       stalled_match;
  logic [SLOTS-1:0]       open_slot;
  logic [3:0][SLOTS-1:0]  phase_candidate;
  logic [3:0]             open_by_phase;
  logic [3:0]             choice_behind;
  logic [3:0]             choice_direct;
  logic [SLOTS-1:0]       slot_behind;
  logic [SLOTS-1:0]       slot_direct;
  logic [SLOTS-1:0]       claim_slot;
  logic [SLOTS-1:0]       claim_init;
  logic [SLOTS-1:0][6:0]  writer_hot;
  logic [PAIRS-1:0]       pair_open;
  logic [PAIRS-1:0][1:0]  pair_phase;
  logic                   pick_open;
  logic [1:0]             pick_phase;
  logic                   open_q;
  logic [1:0]             open_phase_q;

  // first stage
  // The request mask is registered from the next state of the port reset, the answer and
  // the pick, so the arbiter starts from the inputs' own flops.
  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      claim_request[q] = in_claim_req[q / 2][q % 2] & claim_allow[q];
      end_by_pair[q] = in_end_valid[q / 2][q % 2];
      pair_reset[q] = port_reset[q / 2];
    end
  end

  rtr_round_robin #(
    .N(PAIRS)
  ) claim_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .request(claim_request),
    .grant(claim_pick)
  );

  // Open packet of every input and channel, and its phase. Only this claim or its end
  // can change it before the second stage, so the second stage checks just the end.
  // A pair in port reset is never picked, so the reset is left out here.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 7; p++) begin
        writer_hot[s][p] = filling[s] & (writer[s] == 3'(p));
      end
    end
    for (int q = 0; q < PAIRS; q++) begin
      logic [1:0] phase;
      logic       open;
      phase = '0;
      open = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (is_priority(s) == (q % 2 == 1)) begin
          open = open | writer_hot[s][q / 2];
          phase = phase | (2'(slot_phase(s)) & {2{writer_hot[s][q / 2]}});
        end
      end
      pair_open[q] = open & ~in_end_valid[q / 2][q % 2];
      pair_phase[q] = phase;
    end
  end

  always_comb begin
    pick_sender = '0;
    pick_dest = '0;
    pick_open = 1'b0;
    pick_phase = '0;
    for (int q = 0; q < PAIRS; q++) begin
      pick_sender = pick_sender | (in_claim_sender[q / 2][q % 2] & {15{claim_pick[q]}});
      pick_dest = pick_dest | (in_claim_dest[q / 2][q % 2] & {15{claim_pick[q]}});
      pick_open = pick_open | (pair_open[q] & claim_pick[q]);
      pick_phase = pick_phase | (pair_phase[q] & {2{claim_pick[q]}});
    end
  end

  // the pick is kept only for a port that is not in reset in the second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_allow <= '1;
      pick_q <= '0;
      claim_live <= 1'b0;
      claim_port <= '0;
      claim_priority <= 1'b0;
      claim_sender <= '0;
      claim_dest <= '0;
      open_q <= 1'b0;
      open_phase_q <= '0;
    end else begin
      claim_allow <= ~pair_reset & ~claim_done_next & ~claim_pick;
      pick_q <= claim_pick & ~pair_reset;
      claim_live <= |(claim_pick & ~pair_reset);
      if (|claim_pick) begin
        claim_port <= encode_port(claim_pick);
        claim_priority <= |(claim_pick & PRIORITY_PAIRS);
        claim_sender <= pick_sender;
        claim_dest <= pick_dest;
        open_q <= pick_open;
        open_phase_q <= pick_phase;
      end
    end
  end

  // second stage
  // phase of the open packet of the picked input and channel, else this cycle's
  assign claim_open = open_q & ~(|(pick_q & end_by_pair));

  // free slots whose partner is not being written, lowest of each phase
  always_comb begin
    open_by_phase = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic partner_writing;
      partner_writing = 1'b0;
      if (has_partner(s)) begin
        partner_writing = writing[partner_of(s)];
      end
      open_slot[s] = ~busy[s] & ~partner_writing;
      open_by_phase[slot_phase(s)] = open_by_phase[slot_phase(s)] | open_slot[s];
    end
    for (int f = 0; f < 4; f++) begin
      logic [SLOTS-1:0] in_phase;
      for (int s = 0; s < SLOTS; s++) begin
        in_phase[s] = open_slot[s] & (slot_phase(s) == f);
      end
      phase_candidate[f] = lowest(in_phase);
    end
  end

  // The slot is chosen for both outcomes of the end check from flops, and the end of the
  // open packet, which arrives late from the port, only selects between the two.
  assign choice_behind = choose_phase(open_phase_q, open_by_phase, claim_priority);
  assign choice_direct = choose_phase(current_phase, open_by_phase, claim_priority);

  always_comb begin
    slot_behind = '0;
    slot_direct = '0;
    for (int f = 0; f < 4; f++) begin
      slot_behind = slot_behind | (phase_candidate[f] & {SLOTS{choice_behind[f]}});
      slot_direct = slot_direct | (phase_candidate[f] & {SLOTS{choice_direct[f]}});
    end
    claim_slot = claim_open ? slot_behind : slot_direct;
  end

  // A refused claim still takes its slot, which ends bad and is freed in the next cycle,
  // so the match stays off the path that selects the slot.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stalled_match[s] = busy[s] & stalled[s] & (sender[s] == claim_sender) & (dest[s] == claim_dest) & (is_priority(s) == claim_priority);
    end
    claim_refused = |stalled_match;

    // every normal phase comes up in some turn, so this does not wait for the base phase
    claim_ok = (claim_priority ? open_by_phase[3] : (|open_by_phase[2:0])) & ~claim_refused;
  end

  // A slot taken in the first cycle of a port reset ends bad in the next cycle and is freed.
  assign claim_init = claim_slot & {SLOTS{claim_live}};

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      claim_done_next[q] = pick_q[q] & ~pair_reset[q];
    end
  end

  // The answer is registered once and gated by the done flags at the outputs, so the
  // match does not fan out to every input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_claim_done <= '0;
      answer_ok <= 1'b0;
      refused_q <= 1'b0;
      claim_init_q <= '0;
      claim_sender_d <= '0;
      claim_dest_d <= '0;
    end else begin
      for (int q = 0; q < PAIRS; q++) begin
        in_claim_done[q / 2][q % 2] <= claim_done_next[q];
      end
      answer_ok <= claim_ok;
      refused_q <= claim_refused;
      claim_init_q <= claim_init;
      claim_sender_d <= claim_sender;
      claim_dest_d <= claim_dest;
    end
  end

  assign in_claim_ok = in_claim_done & {PAIRS{answer_ok}};

  // Route decisions reach the slots over one bus per virtual channel, addressed by input.
  // A decision that loses waits in its channel's register, at most 6 cycles, well
  // before the end of its packet, which comes at least six frames after word 1.
  logic [PAIRS-1:0]       route_live;
  logic [PAIRS-1:0]       route_pending;
  logic [PAIRS-1:0]       route_offer;
  logic [PAIRS-1:0]       route_pick;
  logic [PAIRS-1:0]       route_cancel;
  logic [PAIRS-1:0][15:0] route_live_data;
  logic [PAIRS-1:0][15:0] route_held;
  logic [1:0][6:0]        route_offer_vc;
  logic [1:0][6:0]        route_pick_vc;
  logic [1:0][15:0]       route_bus;
  logic                   route_any;
  logic [SLOTS-1:0]       route_load;
  logic [SLOTS-1:0]       eject_candidate;
  logic [SLOTS-1:0]       eject_pick;
  logic [SLOTS-1:0]       eject_mark;

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      route_live[q] = in_route_valid[q / 2][q % 2] & ~reset_q[q / 2];
      route_live_data[q] = {in_route_eject[q / 2][q % 2], in_route_fault[q / 2][q % 2], in_route_nofar[q / 2][q % 2], in_route_best[q / 2][q % 2]};
      route_cancel[q] = reset_q[q / 2] | (in_end_valid[q / 2][q % 2] & ~in_end_good[q / 2][q % 2]);
    end
  end

  assign route_offer = route_live | route_pending;
  assign route_any = |route_offer;

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      route_offer_vc[q % 2][q / 2] = route_offer[q];
      route_pick[q] = route_pick_vc[q % 2][q / 2];
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_route
    rtr_round_robin #(
      .N(7)
    ) route_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .request(route_offer_vc[v]),
      .grant(route_pick_vc[v])
    );
  end

  always_comb begin
    route_bus = '0;
    for (int q = 0; q < PAIRS; q++) begin
      route_bus[q % 2] = route_bus[q % 2] | ((route_pending[q] ? route_held[q] : route_live_data[q]) & {16{route_pick[q]}});
    end
  end

  // an age eject uses the buses in a cycle without route decisions, never on a slot presenting an output.
  // the mark implies a candidate, so neither the load nor the route registers wait for the or of them all
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic picked;
      picked = 1'b0;
      for (int p = 0; p < 7; p++) begin
        picked = picked | (route_pick[2 * p + int'(is_priority(s))] & (writer[s] == 3'(p)));
      end
      route_load[s] = (filling[s] & picked) | (~route_any & eject_mark[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_pending <= '0;
      route_held <= '0;
    end else begin
      route_pending <= route_offer & ~route_pick & ~route_cancel;
      for (int q = 0; q < PAIRS; q++) begin
        if (route_live[q]) begin
          route_held[q] <= route_live_data[q];
        end
      end
    end
  end

  // port signals regrouped by virtual channel, selected by a slot's writer or reader
  logic [1:0][6:0] end_offered;
  logic [1:0][6:0] end_good_bits;
  logic [1:0][6:0] answer_offered;
  logic [1:0][6:0] ack_offered;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int p = 0; p < 7; p++) begin
        end_offered[v][p] = in_end_valid[p][v];
        end_good_bits[v][p] = in_end_good[p][v];
        answer_offered[v][p] = (ack_q[p][v] | nack_q[p][v]) & ~reset_q[p];
        ack_offered[v][p] = ack_q[p][v];
      end
    end
  end

  // per-slot events
  logic [SLOTS-1:0]      ended;
  logic [SLOTS-1:0]      bad;
  logic [SLOTS-1:0]      end_hit;
  logic [SLOTS-1:0]      end_pulse;
  logic [SLOTS-1:0]      promote;
  logic [SLOTS-1:0]      end_good;
  logic [SLOTS-1:0]      writer_reset;
  logic [SLOTS-1:0]      reader_reset;
  logic [SLOTS-1:0]      answer_hit;
  logic [SLOTS-1:0]      ack_hit;
  logic [SLOTS-1:0]      second_clear;
  logic [SLOTS-1:0]      release_bad;
  logic [SLOTS-1:0]      waiting;
  logic [SLOTS-1:0]      may_read;
  logic [SLOTS-1:0]      fresh_ready;
  logic [SLOTS-1:0]      fresh_issue;
  logic [SLOTS-1:0]      expired;
  logic [SLOTS-1:0]      write_load;
  logic [SLOTS-1:0]      read_load;
  logic [SLOTS-1:0]      read_done;
  logic [7:0][5:0]       write_next;
  logic [7:0][5:0]       read_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic answered;
      ended[s] = busy[s] & ~writing[s];
      bad[s] = ended[s] & ~good[s];
      end_hit[s] = pick7(end_offered[is_priority(s)], writer[s]);
      end_pulse[s] = filling[s] & end_hit[s];
      promote[s] = writing[s] & ahead[s] & end_hit[s];
      end_good[s] = pick7(end_good_bits[is_priority(s)], writer[s]);
      writer_reset[s] = writing[s] & pick7(reset_q, writer[s]);
      reader_reset[s] = (held[s] | owned[s]) & pick7(reader_stop, reader[s]);
      answered = pick7(answer_offered[is_priority(s)], reader[s]);
      answer_hit[s] = held[s] & ~second[s] & answered;
      ack_hit[s] = answer_hit[s] & pick7(ack_offered[is_priority(s)], reader[s]);
      second_clear[s] = held[s] & second[s] & answered;
      release_bad[s] = bad[s] & ~held[s] & ~owned[s];
      waiting[s] = busy[s] & route_valid[s] & ~bad[s] & ~owned[s] & ~held[s] & (backoff[s] == 2'd0) & one_written[s];
      expired[s] = (age[s] == 3'd5) & age_enabled;
      eject_candidate[s] = expired[s] & busy[s] & ~bad[s] & ~owned[s] & ~held[s] & (route_valid[s] | ended[s]) & ~(route_valid[s] & (best[s] == 7'b1000000) & (nofar[s] == 7'd0)) & ~present_request[s];
    end
    eject_mark = eject_pick & eject_candidate;
  end

  // the lowest candidate is picked a cycle ahead and marked only while it is still a candidate, so the search over
  // all slots ends at a register rather than at the route loads and their clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eject_pick <= '0;
    end else begin
      eject_pick <= lowest(eject_candidate);
    end
  end

  assign may_read = owned;

  // eligible while the partner holds no read
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = waiting[s];
      if (has_partner(s)) begin
        slot_ready[s] = waiting[s] & ~owned[partner_of(s)];
      end
    end
  end

  // slots that turn bad at the next edge, so the allocator drops their presented request
  assign slot_bad_next = writer_reset | (end_pulse & ~end_good);

  assign slot_best = best;
  assign slot_nofar = nofar;

  // bank schedule by phase
  logic [NBANKS-1:0][6:0] word_offered;
  logic [NBANKS-1:0][6:0] room;
  logic [SLOTS-1:0][3:0] read_state;
  logic [7:0] take;
  logic [7:0] issue;
  logic [NBANKS-1:0][6:0][1:0] taken_select;
  logic [6:0][1:0] taken_next;

  // The read side has a phase copy of its own, because one copy per bank drove both sides'
  // selects through a deep buffer tree.
  logic [NBANKS-1:0][3:0] read_hot;
  logic [SLOTS-1:0]       slot_two_ahead;
  logic [SLOTS-1:0]       slot_one_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hot <= {NBANKS{4'b0001}};
    end else begin
      for (int b = 0; b < NBANKS; b++) begin
        read_hot[b] <= {read_hot[b][2:0], read_hot[b][3]};
      end
    end
  end

  // read progress of every slot, compared before the phase select
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_state[s] = {fault[s], used_nofar[s], good[s], ended[s]};
      slot_two_ahead[s] = (7'(read_count[s]) + 7'd2) <= 7'(write_count[s]);
      slot_one_ahead[s] = (7'(read_count[s]) + 7'd1) == 7'(write_count[s]);
    end
  end

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      for (int b = 0; b < NBANKS; b++) begin
        word_offered[b][p] = in_word_valid[p][bank_hot[b][3]] & ~reset_q[p];
        room[b][p] = out_word_ready[p][read_hot[b][3]] & ~reader_stop[p];
      end
    end
  end

  // A grant in the slot's phase reads word 0 at once. Everything but the grant itself is
  // prepared from flops, and the address is the slot's base row, so the grant only gates it.
  // The partner of a granted slot holds no read, so this never meets a read of the same bank.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fresh_ready[s] = read_hot[s / BANK_SLOTS][slot_phase(s)] & pick7(room[s / BANK_SLOTS], grant_output[s])
                     & (two_written[s] | (one_written[s] & filling[s] & pick7(word_offered[s / BANK_SLOTS], writer[s])));
      fresh_issue[s] = grant[s] & fresh_ready[s];
    end
  end

  // The read of word 0 reaches the bank from this register, one cycle after the grant, and
  // the bank selects it behind its own input registers. The slot has recorded its reader by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_read <= '0;
    end else begin
      fresh_read <= fresh_issue;
    end
  end

  always_comb begin
    for (int b = 0; b < NBANKS; b++) begin
      fresh_output[b] = '0;
      for (int k = 0; k < BANK_SLOTS; k++) begin
        fresh_output[b] = fresh_output[b] | (reader[b * BANK_SLOTS + k] & {3{fresh_read[b * BANK_SLOTS + k]}});
      end
    end
  end

  for (genvar b = 0; b < NBANKS; b++) begin : g_bank
    logic [3:0]            phase_write;
    logic [3:0][2:0]       phase_writer;
    logic [3:0][5:0]       phase_write_at;
    logic [3:0][7:0]       phase_write_base;
    logic [3:0]            phase_read;
    logic [3:0][2:0]       phase_reader;
    logic [3:0][5:0]       phase_read_at;
    logic [3:0]            phase_two_ahead;
    logic [3:0]            phase_one_ahead;
    logic [3:0][7:0]       phase_read_base;
    logic [3:0][3:0]       phase_read_flags;
    logic [3:0]            phase_same;
    logic [BANK_SLOTS-1:0] write_pick;
    logic [BANK_SLOTS-1:0] read_pick;
    logic                  write_any;
    logic [2:0]            write_who;
    logic [5:0]            write_at;
    logic [7:0]            write_base;
    logic                  read_any;
    logic [2:0]            read_who;
    logic [5:0]            read_at;
    logic [7:0]            read_base;
    logic [3:0]            read_flags;
    logic                  same_slot;
    logic                  two_ahead;
    logic                  one_ahead;
    logic                  owned_last;
    logic [3:0][2:0]       next_writer;
    logic [2:0]            write_who_next;
    logic [6:0][1:0]       offer_select;
    logic [6:0][1:0]       room_select;
    logic                  room_pick;
    logic                  ready_now;
    logic                  ready_on_take;

    // slot of each phase, or its partner holding the write or read
    always_comb begin
      for (int f = 0; f < 4; f++) begin
        logic write_high;
        logic read_high;
        write_high = 1'b0;
        read_high = 1'b0;
        if (phase_has_high(f)) begin
          write_high = filling[phase_slot(b, f, 1'b1)];
          read_high = may_read[phase_slot(b, f, 1'b1)];
        end
        phase_write[f] = filling[phase_slot(b, f, 1'b0)] | write_high;
        phase_writer[f] = write_high ? writer[phase_slot(b, f, 1'b1)] : writer[phase_slot(b, f, 1'b0)];
        phase_write_at[f] = write_high ? write_count[phase_slot(b, f, 1'b1)] : write_count[phase_slot(b, f, 1'b0)];
        phase_write_base[f] = write_high ? 8'(WORDS_MAX * (phase_low(f) + 3)) : 8'(WORDS_MAX * phase_low(f));
        phase_read[f] = may_read[phase_slot(b, f, 1'b0)] | read_high;
        phase_reader[f] = read_high ? reader[phase_slot(b, f, 1'b1)] : reader[phase_slot(b, f, 1'b0)];
        phase_read_at[f] = read_high ? read_count[phase_slot(b, f, 1'b1)] : read_count[phase_slot(b, f, 1'b0)];
        phase_two_ahead[f] = read_high ? slot_two_ahead[phase_slot(b, f, 1'b1)] : slot_two_ahead[phase_slot(b, f, 1'b0)];
        phase_one_ahead[f] = read_high ? slot_one_ahead[phase_slot(b, f, 1'b1)] : slot_one_ahead[phase_slot(b, f, 1'b0)];
        phase_read_base[f] = read_high ? 8'(WORDS_MAX * (phase_low(f) + 3)) : 8'(WORDS_MAX * phase_low(f));
        phase_read_flags[f] = read_high ? read_state[phase_slot(b, f, 1'b1)] : read_state[phase_slot(b, f, 1'b0)];
        phase_same[f] = (write_high == read_high) & phase_write[f] & phase_read[f];
      end
      for (int k = 0; k < BANK_SLOTS; k++) begin
        write_pick[k] = bank_hot[b][slot_phase(k)] & filling[b * BANK_SLOTS + k];
        read_pick[k] = read_hot[b][slot_phase(k)] & may_read[b * BANK_SLOTS + k];
      end
    end

    always_comb begin
      write_any = 1'b0;
      write_who = '0;
      write_at = '0;
      write_base = '0;
      read_any = 1'b0;
      read_who = '0;
      read_at = '0;
      two_ahead = 1'b0;
      one_ahead = 1'b0;
      read_base = '0;
      read_flags = '0;
      same_slot = 1'b0;
      for (int f = 0; f < 4; f++) begin
        write_any = write_any | (bank_hot[b][f] & phase_write[f]);
        write_who = write_who | (phase_writer[f] & {3{bank_hot[b][f]}});
        write_at = write_at | (phase_write_at[f] & {6{bank_hot[b][f]}});
        write_base = write_base | (phase_write_base[f] & {8{bank_hot[b][f]}});
        read_any = read_any | (read_hot[b][f] & phase_read[f]);
        read_who = read_who | (phase_reader[f] & {3{read_hot[b][f]}});
        read_at = read_at | (phase_read_at[f] & {6{read_hot[b][f]}});
        two_ahead = two_ahead | (read_hot[b][f] & phase_two_ahead[f]);
        one_ahead = one_ahead | (read_hot[b][f] & phase_one_ahead[f]);
        read_base = read_base | (phase_read_base[f] & {8{read_hot[b][f]}});
        read_flags = read_flags | (phase_read_flags[f] & {4{read_hot[b][f]}});
        same_slot = same_slot | (read_hot[b][f] & phase_same[f]);
      end
    end

    // The port handshakes arrive late, so the writing and reading input and channel are
    // decoded first, and each handshake passes only an AND-OR. Index 7 stands for port 6,
    // as in pick7.
    always_comb begin
      for (int p = 0; p < 7; p++) begin
        for (int v = 0; v < 2; v++) begin
          logic write_match;
          logic read_match;
          write_match = (p == 6) ? (write_who[2:1] == 2'b11) : (write_who == 3'(p));
          read_match = (p == 6) ? (read_who[2:1] == 2'b11) : (read_who == 3'(p));
          offer_select[p][v] = write_any & write_match & ~reset_q[p] & (bank_hot[b][3] == 1'(v));
          taken_select[b][p][v] = write_any & (write_who == 3'(p)) & ~reset_q[p] & (bank_hot[b][3] == 1'(v));
          room_select[p][v] = read_any & read_match & ~reader_stop[p] & (read_hot[b][3] == 1'(v));
        end
      end
    end

    // write, never beyond the slot
    assign take[b] = |(offer_select & in_word_valid);
    assign write_enable[b] = take[b] & (write_at != 6'(WORDS_MAX));
    assign write_address[b] = write_base + 8'(write_at);
    assign write_next[b] = write_at + 6'd1;

    // Writing input of the next phase, registered beside the entry switch. A busy slot keeps
    // its writer. A slot that is free now can write in the next cycle only if this cycle's claim
    // takes it, since claims take free slots and partners are never written together, so its
    // input is the claim's. The one exception, a free slot still written after an early
    // answer, gets another input's word in rows that a later claim rewrites before any read.
    always_comb begin
      for (int f = 0; f < 4; f++) begin
        int g;
        g = (f + 1) % 4;
        next_writer[f] = claim_port;
        if (busy[phase_slot(b, g, 1'b0)] & writing[phase_slot(b, g, 1'b0)]) begin
          next_writer[f] = writer[phase_slot(b, g, 1'b0)];
        end
        if (phase_has_high(g) && (busy[phase_slot(b, g, 1'b1)] & writing[phase_slot(b, g, 1'b1)])) begin
          next_writer[f] = writer[phase_slot(b, g, 1'b1)];
        end
      end
      write_who_next = '0;
      for (int f = 0; f < 4; f++) begin
        write_who_next = write_who_next | (next_writer[f] & {3{bank_hot[b][f]}});
      end
      for (int p = 0; p < 7; p++) begin
        write_port_next[b][p] = write_who_next == 3'(p);
      end
    end

    // The last word written is read only once the input result is known, so no reader sends it early.
    assign ready_now = two_ahead | (one_ahead & read_flags[0]);
    assign ready_on_take = one_ahead & same_slot;
    assign room_pick = |(room_select & out_word_ready);
    assign issue[b] = room_pick & (ready_now | (ready_on_take & take[b]));
    assign owned_last = one_ahead & read_flags[0];

    // Reads of granted slots; word 0 of a fresh grant goes its own way.
    assign read_enable[b] = issue[b];
    assign read_address[b] = read_base + 8'(read_at);
    assign read_next[b] = read_at + 6'd1;
    assign read_output[b] = read_who;
    assign read_index[b] = read_at;
    assign read_last[b] = owned_last;
    assign read_bad[b] = owned_last & ~read_flags[1];
    assign read_nofar[b] = read_flags[2] & ~read_flags[3];
    assign read_fault[b] = read_flags[2] & read_flags[3];

    assign write_load[b * BANK_SLOTS +: BANK_SLOTS] = write_pick & {BANK_SLOTS{write_enable[b]}};
    assign read_load[b * BANK_SLOTS +: BANK_SLOTS] = read_pick & {BANK_SLOTS{issue[b]}};
    assign read_done[b * BANK_SLOTS +: BANK_SLOTS] = read_pick & {BANK_SLOTS{issue[b] & owned_last}};
  end

  // Last-word reads of the coming phase are prepared a cycle ahead. Outside its own phase a
  // slot changes only by the end of its write, an answer or a reset, and a new grant never
  // starts at the last word, because a waiting slot that has ended holds at least 8 words.
  logic [SLOTS-1:0]       last_next;
  logic [NBANKS-1:0][6:0] last_reader_next;
  logic [NBANKS-1:0][6:0] last_reader;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic last_word;
      logic write_done;
      last_word = busy[s] & owned[s] & ~reader_reset[s] & ~ack_hit[s] & slot_one_ahead[s];
      write_done = ~writing[s] | writer_reset[s];
      last_next[s] = last_word & (write_done | (filling[s] & end_hit[s]));
    end
    for (int b = 0; b < NBANKS; b++) begin
      last_reader_next[b] = '0;
      for (int k = 0; k < BANK_SLOTS; k++) begin
        for (int o = 0; o < 7; o++) begin
          last_reader_next[b][o] = last_reader_next[b][o] | (read_hot[b][(slot_phase(k) + 3) % 4] & last_next[b * BANK_SLOTS + k] & (reader[b * BANK_SLOTS + k] == 3'(o)));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_reader <= '0;
    end else begin
      last_reader <= last_reader_next;
    end
  end

  // read events per output channel
  // the bank and port copies of the phase are equal, so a bank's channel is the port's
  always_comb begin
    taken_next = '0;
    for (int b = 0; b < NBANKS; b++) begin
      taken_next = taken_next | (taken_select[b] & in_word_valid);
    end
    for (int o = 0; o < 7; o++) begin
      logic last_any;
      last_any = 1'b0;
      for (int b = 0; b < NBANKS; b++) begin
        last_any = last_any | last_reader[b][o];
      end
      issue_last[o][0] = last_any & ~port_vc[o] & out_word_ready[o][0] & ~reader_stop[o];
      issue_last[o][1] = last_any & port_vc[o] & out_word_ready[o][1] & ~reader_stop[o];
    end
  end

  // slot state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      writing_q <= '0;
      ahead <= '0;
      good <= '0;
      writer <= '0;
      write_count <= '0;
      one_written <= '0;
      two_written <= '0;
      sender <= '0;
      dest <= '0;
      route_valid <= '0;
      best <= '0;
      nofar <= '0;
      fault <= '0;
      exception <= '0;
      stalled <= '0;
      owned <= '0;
      held <= '0;
      second <= '0;
      reader <= '0;
      used_nofar <= '0;
      read_count <= '0;
      backoff <= '0;
      age <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // input side; a claim behind an open packet waits for its end
        if (claim_init[s]) begin
          busy[s] <= 1'b1;
          writing_q[s] <= 1'b1;
          ahead[s] <= claim_open;
          good[s] <= 1'b0;
          writer[s] <= claim_port;
          route_valid[s] <= 1'b0;
        end else begin
          if (ack_hit[s] | release_bad[s]) begin
            busy[s] <= 1'b0;
          end
          if (end_pulse[s] | writer_reset[s]) begin
            writing_q[s] <= 1'b0;
            good[s] <= end_pulse[s] & end_good[s] & ~writer_reset[s];
          end else begin
            writing_q[s] <= writing[s];
          end
          if (promote[s] | writer_reset[s]) begin
            ahead[s] <= 1'b0;
          end
          if (route_load[s]) begin
            route_valid[s] <= 1'b1;
          end
        end

        // The word 0 fields count only once the slot is stalled, which is never in the
        // cycle after the claim, so they are taken then from a copy of the claim registers.
        if (claim_init_q[s]) begin
          sender[s] <= claim_sender_d;
          dest[s] <= claim_dest_d;
        end

        // write count above zero and above one, kept apart for the grant path
        if (claim_init[s]) begin
          write_count[s] <= '0;
          one_written[s] <= 1'b0;
          two_written[s] <= 1'b0;
        end else if (write_load[s]) begin
          write_count[s] <= write_next[s / BANK_SLOTS];
          one_written[s] <= 1'b1;
          two_written[s] <= one_written[s];
        end

        // route, or the local output after an age eject
        if (route_load[s]) begin
          best[s] <= route_any ? route_bus[is_priority(s)][6:0] : 7'b1000000;
          nofar[s] <= route_any ? route_bus[is_priority(s)][13:7] : 7'd0;
          fault[s] <= route_any & route_bus[is_priority(s)][14];
          exception[s] <= ~route_any | route_bus[is_priority(s)][15];
        end

        if (claim_init[s] | grant[s]) begin
          stalled[s] <= 1'b0;
        end else if (stall[s]) begin
          stalled[s] <= 1'b1;
        end

        // reader side
        if (claim_init[s] | reader_reset[s] | ack_hit[s] | read_done[s]) begin
          owned[s] <= 1'b0;
        end else if (grant[s]) begin
          owned[s] <= 1'b1;
        end

        if (claim_init[s] | reader_reset[s] | answer_hit[s]) begin
          held[s] <= 1'b0;
        end else if (grant[s]) begin
          held[s] <= 1'b1;
        end

        if (grant[s]) begin
          second[s] <= grant_second[s];
        end else if (second_clear[s] | reader_reset[s]) begin
          second[s] <= 1'b0;
        end

        if (grant[s]) begin
          reader[s] <= grant_output[s];
          used_nofar[s] <= grant_nofar[s];
        end

        // zero between reads, so a grant reads word 0 without a select
        if (claim_init[s] | reader_reset[s] | read_done[s]) begin
          read_count[s] <= '0;
        end else if (fresh_issue[s]) begin
          read_count[s] <= 6'd1;
        end else if (read_load[s]) begin
          read_count[s] <= read_next[s / BANK_SLOTS];
        end

        // a NACK or a reset of the output replays after the back-off, counted once the read has ended
        if (claim_init[s]) begin
          backoff[s] <= '0;
        end else if ((answer_hit[s] & ~ack_hit[s]) | reader_reset[s]) begin
          backoff[s] <= 2'd2;
        end else if (backoff_tick & ~owned[s] & (backoff[s] != 2'd0)) begin
          backoff[s] <= backoff[s] - 2'd1;
        end

        if (claim_init[s]) begin
          age[s] <= '0;
        end else if (age_tick & busy[s] & (age[s] != 3'd5)) begin
          age[s] <= age[s] + 3'd1;
        end
      end
    end
  end

  // events and channel requests
  logic [6:0] wanted;

  always_comb begin
    wanted = output_granted;
    for (int s = 0; s < SLOTS; s++) begin
      wanted = wanted | (best[s] & {7{busy[s] & route_valid[s] & ~bad[s] & ~owned[s] & ~held[s]}});
    end
  end

  // an exception counts when the host takes its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word_taken <= '0;
      out_wanted <= '0;
      ev_eject <= 1'b0;
      ev_pkt_out <= '0;
    end else begin
      in_word_taken <= taken_next;
      out_wanted <= wanted;
      ev_eject <= |(ack_hit & exception & good);
      for (int o = 0; o < 7; o++) begin
        ev_pkt_out[o] <= (|ack_q[o]) & ~reset_q[o];
      end
    end
  end

endmodule
