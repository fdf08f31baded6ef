module rtr_output_allocator
  import rtr_pkg::*;
#(
  parameter int SLOTS = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [6:0]            port_reset,
  input  logic [6:0][1:0]       out_open,
  input  logic [6:0][1:0]       out_ack,
  input  logic [6:0][1:0]       out_nack,
  input  logic [SLOTS-1:0]      slot_ready,
  input  logic [SLOTS-1:0][6:0] slot_best,
  input  logic [SLOTS-1:0][6:0] slot_nofar,
  input  logic [6:0][1:0]       issue_last,
  input  logic [6:0][1:0]       issue_from_queued,
  input  logic [6:0][1:0]       deliver_valid,
  input  logic [6:0][5:0]       deliver_index,
  input  logic [6:0]            deliver_last,
  input  logic [6:0][5:0]       deliver_length,
  output logic [6:0][1:0]       first_owner,
  output logic [6:0]            output_granted,
  output logic [SLOTS-1:0]      grant,
  output logic [SLOTS-1:0][2:0] grant_output,
  output logic [SLOTS-1:0]      grant_queued,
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

  function automatic bit is_priority(int s);
    return (s % BANK_SLOTS) == BANK_SLOTS - 1;
  endfunction

  function automatic int normal_slot(int i);
    return (i / NORMAL_PER_BANK) * BANK_SLOTS + (i % NORMAL_PER_BANK);
  endfunction

  function automatic int priority_slot(int b);
    return b * BANK_SLOTS + BANK_SLOTS - 1;
  endfunction

  function automatic int pair_low(int i);
    return (i / PAIRS_PER_BANK) * BANK_SLOTS + (i % PAIRS_PER_BANK);
  endfunction

  // output channel context
  logic [6:0][1:0]      first_queued;
  logic [6:0][1:0]      second_queued;
  logic [6:0][1:0]      near_end;
  logic [6:0][1:0][5:0] length;
  logic [6:0][1:0][1:0] held_count;
  logic [6:0][1:0]      answer;
  logic [6:0][1:0]      granted_any;
  logic [6:0][1:0]      free;
  logic [6:0][1:0]      near_set;
  logic [1:0][6:0]      first_by_vc;
  logic [1:0][6:0]      second_by_vc;

  // presentation register
  logic [SLOTS-1:0]      request_q;
  logic [SLOTS-1:0][2:0] output_q;
  logic [SLOTS-1:0]      nofar_q;

  logic [SLOTS-1:0]      has_free;
  logic [SLOTS-1:0]      waits_busy;
  logic [SLOTS-1:0][6:0] choice;
  logic [SLOTS-1:0]      choice_nofar;
  logic [SLOTS-1:0]      masked;
  logic [SLOTS-1:0]      present;

  logic [6:0][NORMAL-1:0] normal_request;
  logic [6:0][NORMAL-1:0] normal_grant;
  logic [6:0][NBANKS-1:0] priority_request;
  logic [6:0][NBANKS-1:0] priority_grant;

  assign first_owner = first_queued;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      output_granted[o] = (|first_queued[o]) | (|second_queued[o]);
    end
  end

  // output channel is free
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        answer[o][v] = (out_ack[o][v] | out_nack[o][v]) & ~port_reset[o] & (held_count[o][v] != 2'd0);
        free[o][v] = out_open[o][v] & ~port_reset[o] & ~second_queued[o][v] & (~first_queued[o][v] | near_end[o][v]) & (held_count[o][v] != 2'd2);
      end
    end
  end

  // presentation, best path first, then no-farther, else wait on the first best path
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [6:0] free_set;
      logic [6:0] best_free;
      logic [6:0] nofar_free;
      for (int o = 0; o < 7; o++) begin
        free_set[o] = free[o][is_priority(s)];
      end
      best_free = slot_best[s] & free_set;
      nofar_free = slot_nofar[s] & free_set;
      choice_nofar[s] = ~(|best_free);
      choice[s] = (|best_free) ? lowest7(best_free) : lowest7(nofar_free);
      has_free[s] = (|best_free) | (|nofar_free);
      waits_busy[s] = ~has_free[s] & (|slot_best[s]);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      output_q <= '0;
      nofar_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        request_q[s] <= present[s] & has_free[s];
        output_q[s] <= encode7(choice[s]);
        nofar_q[s] <= choice_nofar[s];
      end
    end
  end

  assign present_request = request_q;

  // arbiter requests, checked again against this cycle's state
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int i = 0; i < NORMAL; i++) begin
        normal_request[o][i] = request_q[normal_slot(i)] & slot_ready[normal_slot(i)] & (output_q[normal_slot(i)] == 3'(o)) & free[o][0];
      end
      for (int b = 0; b < NBANKS; b++) begin
        priority_request[o][b] = request_q[priority_slot(b)] & slot_ready[priority_slot(b)] & (output_q[priority_slot(b)] == 3'(o)) & free[o][1];
      end
    end
  end

  for (genvar o = 0; o < 7; o++) begin : g_output
    rtr_round_robin #(
      .N(NORMAL)
    ) normal_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(normal_request[o]),
      .grant(normal_grant[o])
    );

    rtr_round_robin #(
      .N(NBANKS)
    ) priority_arbiter (
      .clk(clk),
      .rst_n(rst_n),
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

  // what a granted slot records
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        first_by_vc[v][o] = first_queued[o][v];
        second_by_vc[v][o] = (held_count[o][v] == 2'd2) | ((held_count[o][v] == 2'd1) & ~answer[o][v]);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      grant_output[s] = output_q[s];
      grant_nofar[s] = nofar_q[s];
      grant_queued[s] = pick7(first_by_vc[is_priority(s)], output_q[s]);
      grant_second[s] = pick7(second_by_vc[is_priority(s)], output_q[s]);
      stall[s] = (present[s] & waits_busy[s]) | (request_q[s] & slot_ready[s] & ~grant[s]);
    end
  end

  // The next packet is granted when the current one is nearly read out and queues behind it, so the output sees no gap.
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      for (int v = 0; v < 2; v++) begin
        near_set[o][v] = deliver_valid[o][v] & ~deliver_last[o] & (deliver_index[o] >= 6'd2) & ((7'(deliver_index[o]) + 7'd4) >= 7'(length[o][v]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_queued <= '0;
      second_queued <= '0;
      near_end <= '0;
      length <= '0;
      held_count <= '0;
    end else begin
      for (int o = 0; o < 7; o++) begin
        for (int v = 0; v < 2; v++) begin
          if (port_reset[o]) begin
            first_queued[o][v] <= 1'b0;
            second_queued[o][v] <= 1'b0;
            near_end[o][v] <= 1'b0;
            held_count[o][v] <= 2'd0;
          end else begin
            first_queued[o][v] <= (first_queued[o][v] & ~issue_last[o][v]) | (granted_any[o][v] & ~first_queued[o][v]) | (issue_from_queued[o][v] & ~issue_last[o][v]);
            second_queued[o][v] <= (second_queued[o][v] & ~issue_from_queued[o][v]) | (granted_any[o][v] & first_queued[o][v]);
            near_end[o][v] <= ~granted_any[o][v] & ~issue_last[o][v] & (near_end[o][v] | near_set[o][v]);
            held_count[o][v] <= held_count[o][v] + {1'b0, granted_any[o][v]} - {1'b0, answer[o][v]};
          end
          if (deliver_valid[o][v] & (deliver_index[o] == 6'd1)) begin
            length[o][v] <= deliver_length[o];
          end
        end
      end
    end
  end

endmodule
