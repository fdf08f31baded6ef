module rtr_output_allocator
  import rtr_pkg::*;
#(
  parameter int SLOTS = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [6:0]            port_reset,
  input  logic [6:0]            port_disabled,
  input  logic [6:0][1:0]       out_open,
  input  logic [6:0][1:0]       out_ack,
  input  logic [6:0][1:0]       out_nack,
  input  logic [SLOTS-1:0]      slot_ready,
  input  logic [SLOTS-1:0]      slot_bad_next,
  input  logic [SLOTS-1:0][6:0] slot_best,
  input  logic [SLOTS-1:0][6:0] slot_nofar,
  input  logic [6:0][1:0]       issue_last,
  output logic [6:0]            output_granted,
  output logic [SLOTS-1:0]      grant,
  output logic [SLOTS-1:0][2:0] grant_output,
  output logic [SLOTS-1:0]      grant_second,
  output logic [SLOTS-1:0]      grant_nofar,
  output logic [SLOTS-1:0]      stall,
  output logic [SLOTS-1:0]      present_request
);

  localparam int BANK_SLOTS = SLOTS / NBANKS;
  localparam int NORMAL_PER_BANK = BANK_SLOTS - 1;
  localparam int NORMAL = NBANKS * NORMAL_PER_BANK;
  localparam int PAIRS_PER_BANK = (BANK_SLOTS > 4) ? BANK_SLOTS - 4 : 0;
  localparam int PAIRS = NBANKS * PAIRS_PER_BANK;

  function automatic logic [6:0] lowest7(logic [6:0] bits);
    logic [6:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode7(logic [6:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 7; i++) begin
      index = index | (3'(i) & {3{one_hot[i]}});
    end
    return index;
  endfunction

  function automatic bit is_priority(int s);
    return (s % BANK_SLOTS) == BANK_SLOTS - 1;
  endfunction

  function automatic int normal_slot(int i);
    return (i / NORMAL_PER_BANK) * BANK_SLOTS + (i % NORMAL_PER_BANK);
  endfunction

  function automatic int priority_slot(int b);
    return b * BANK_SLOTS + BANK_SLOTS - 1;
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

  function automatic int pair_low(int i);
    return (i / PAIRS_PER_BANK) * BANK_SLOTS + (i % PAIRS_PER_BANK);
  endfunction

  // output channel state
  logic [6:0][1:0]      reading;
  logic [6:0][1:0][1:0] held_count;
  logic [6:0][1:0]      answer;
  logic [6:0][1:0]      granted_any;
  logic [6:0][1:0]      free;
  logic [6:0][1:0]      free_now;
  logic [6:0][1:0]      free_after;

  logic [SLOTS-1:0]      has_free;
  logic [SLOTS-1:0][6:0] choice;
  logic [SLOTS-1:0]      choice_nofar;
  logic [SLOTS-1:0]      masked;
  logic [SLOTS-1:0]      present;

  // presentation register
  logic [SLOTS-1:0]      request_q;
  logic [SLOTS-1:0]      offer_q;
  logic [SLOTS-1:0][6:0] choice_q;
  logic [SLOTS-1:0]      nofar_q;
  logic [SLOTS-1:0]      waited_q;

  logic [6:0][NORMAL-1:0] normal_request;
  logic [6:0][NORMAL-1:0] normal_grant;
  logic [6:0][NBANKS-1:0] priority_request;
  logic [6:0][NBANKS-1:0] priority_grant;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      output_granted[o] = |reading[o];
    end
  end

  // Port state and answers are taken one cycle late, from flops of their own, so the port
  // logic behind them stays off the allocation paths. The slot table takes the answers
  // with the same delay.
  logic [6:0]      reset_q;
  logic [6:0]      disabled_q;
  logic [6:0]      output_stop;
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

  // the slot table ends the reads and held copies of a disabled output as it does for a reset one
  assign output_stop = reset_q | disabled_q;

  // An output channel is free once the last word of its packet has been issued
  // and the port has room in its window, counted here as well because the port
  // sees a grant only when its first word arrives.
  logic [6:0][1:0]      reading_next;
  logic [6:0][1:0][1:0] held_next;
  logic [6:0][1:0]      open_next;
  logic [6:0][1:0]      open_q;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        answer[o][v] = (ack_q[o][v] | nack_q[o][v]) & ~reset_q[o] & (held_count[o][v] != 2'd0);
        reading_next[o][v] = ~output_stop[o] & ((reading[o][v] & ~issue_last[o][v]) | granted_any[o][v]);
        held_next[o][v] = output_stop[o] ? 2'd0 : held_count[o][v] + {1'b0, granted_any[o][v]} - {1'b0, answer[o][v]};
        open_next[o][v] = out_open[o][v] & ~port_reset[o] & (held_next[o][v] != 2'd2);
      end
    end
  end

  // Both conditions are registered from the next state, so the arbiters and the choice
  // start from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      held_count <= '0;
      open_q <= '0;
      free <= '0;
    end else begin
      reading <= reading_next;
      held_count <= held_next;
      open_q <= open_next;
      free <= open_next & ~reading_next;
    end
  end

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        free_now[o][v] = open_q[o][v] & ~reading[o][v];
        free_after[o][v] = open_q[o][v] & reading[o][v];
      end
    end
  end

  // best path first, then no-farther
  // An output whose last word is issued now is presented already, so the next packet
  // is granted in the following cycle and its first read follows within a frame.
  // The issue of the last word comes late from the ports, so it enters each set last.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [6:0] now_set;
      logic [6:0] after_set;
      logic [6:0] last_set;
      logic [6:0] best_free;
      logic [6:0] nofar_free;
      for (int o = 0; o < 7; o++) begin
        now_set[o] = free_now[o][is_priority(s)];
        after_set[o] = free_after[o][is_priority(s)];
        last_set[o] = issue_last[o][is_priority(s)];
      end
      best_free = (slot_best[s] & now_set) | (slot_best[s] & after_set & last_set);
      nofar_free = (slot_nofar[s] & now_set) | (slot_nofar[s] & after_set & last_set);
      choice_nofar[s] = ~(|best_free);
      choice[s] = (|best_free) ? lowest7(best_free) : lowest7(nofar_free);
      has_free[s] = (|best_free) | (|nofar_free);
    end
  end

  // partners presenting together, one masked in turn
  if (PAIRS > 0) begin : g_partner
    logic [PAIRS-1:0] turn;
    logic [PAIRS-1:0] conflict;

    always_comb begin
      masked = '0;
      for (int i = 0; i < PAIRS; i++) begin
        conflict[i] = slot_ready[pair_low(i)] & has_free[pair_low(i)] & slot_ready[pair_low(i) + 3] & has_free[pair_low(i) + 3];
        masked[pair_low(i)] = conflict[i] & turn[i];
        masked[pair_low(i) + 3] = conflict[i] & ~turn[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn <= '0;
      end else begin
        turn <= turn ^ conflict;
      end
    end
  end else begin : g_no_partner
    assign masked = '0;
  end

  assign present = slot_ready & ~masked;

  // The output choice is registered, so the arbiters start from flops and the grant
  // still loads the bank's read address in its own cycle. A slot granted now does not present again.
  // A slot that found no free output counts as stalled one cycle later, which keeps the
  // output state off the path to the stalled flag.
  logic [SLOTS-1:0] route_set;
  logic [SLOTS-1:0] partner_grant;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      route_set[s] = (|slot_best[s]) | (|slot_nofar[s]);
      partner_grant[s] = 1'b0;
      if (has_partner(s)) begin
        partner_grant[s] = grant[partner_of(s)];
      end
    end
  end

  // A presented slot stays eligible into the next cycle unless it is granted, its partner is
  // granted or it turns bad, so the offer to the arbiters drops exactly these cases and
  // needs no check against the slot state of the arbitration cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      offer_q <= '0;
      choice_q <= '0;
      nofar_q <= '0;
      waited_q <= '0;
    end else begin
      request_q <= present & has_free & ~grant;
      offer_q <= present & has_free & ~grant & ~partner_grant & ~slot_bad_next;
      choice_q <= choice;
      nofar_q <= choice_nofar;
      waited_q <= present & ~has_free & ~grant & route_set;
    end
  end

  assign present_request = request_q;

  // an output that is not free disables its arbiter, which then neither grants nor moves on
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int i = 0; i < NORMAL; i++) begin
        normal_request[o][i] = offer_q[normal_slot(i)] & choice_q[normal_slot(i)][o];
      end
      for (int b = 0; b < NBANKS; b++) begin
        priority_request[o][b] = offer_q[priority_slot(b)] & choice_q[priority_slot(b)][o];
      end
    end
  end

  for (genvar o = 0; o < 7; o++) begin : g_output
    rtr_round_robin #(
      .N(NORMAL)
    ) normal_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .enable(free[o][0]),
      .request(normal_request[o]),
      .grant(normal_grant[o])
    );

    rtr_round_robin #(
      .N(NBANKS)
    ) priority_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .enable(free[o][1]),
      .request(priority_request[o]),
      .grant(priority_grant[o])
    );
  end

  always_comb begin
    grant = '0;
    for (int o = 0; o < 7; o++) begin
      for (int i = 0; i < NORMAL; i++) begin
        grant[normal_slot(i)] = grant[normal_slot(i)] | normal_grant[o][i];
      end
      for (int b = 0; b < NBANKS; b++) begin
        grant[priority_slot(b)] = grant[priority_slot(b)] | priority_grant[o][b];
      end
      granted_any[o][0] = |normal_grant[o];
      granted_any[o][1] = |priority_grant[o];
    end
  end

  // what a granted slot records; a slot that waits for a busy output or loses is stalled
  logic [1:0][6:0] second_by_vc;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        second_by_vc[v][o] = (held_count[o][v] == 2'd2) | ((held_count[o][v] == 2'd1) & ~answer[o][v]);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      grant_output[s] = encode7(choice_q[s]);
      grant_nofar[s] = nofar_q[s];
      grant_second[s] = |(second_by_vc[is_priority(s)] & choice_q[s]);
      stall[s] = (waited_q[s] | request_q[s]) & slot_ready[s] & ~grant[s];
    end
  end

endmodule
