`timescale 1ns/1ps

module rtr_link_selftest;

  import rtr_bench_packet_pkg::*;
  import rtr_bench_scoreboard_pkg::*;

  logic requester_clock;
  logic [15:0] requester_data;
  logic requester_valid;
  logic requester_last;
  logic requester_prio;
  logic requester_arb;
  logic requester_ack;
  logic requester_nack;
  logic requester_ackvc;
  logic requester_ackseq;
  logic owner_clock;
  logic [15:0] owner_data;
  logic owner_valid;
  logic owner_last;
  logic owner_prio;
  logic owner_arb;
  logic owner_ack;
  logic owner_nack;
  logic owner_ackvc;
  logic owner_ackseq;
  logic owner_nack_wire;
  logic owner_ack_wire;
  bit break_answers;
  bit broken;

  // with +break the first acknowledge from the owner is turned into a nack, so a packet arrives twice
  assign owner_ack_wire = owner_ack && !(break_answers && !broken);
  assign owner_nack_wire = owner_nack || (owner_ack && break_answers && !broken);
  always @(posedge owner_clock)
    if (owner_ack && break_answers)
      broken <= 1'b1;

  rtr_link_model #(.PORT(0), .OWNER(0), .PPM(90.0), .PHASE_NS(0.4), .LAUNCH_NS(2.5)) u_requester (
    .clock(requester_clock),
    .data(requester_data),
    .valid(requester_valid),
    .last(requester_last),
    .prio(requester_prio),
    .arb(requester_arb),
    .ack(requester_ack),
    .nack(requester_nack),
    .ackvc(requester_ackvc),
    .ackseq(requester_ackseq),
    .peer_clock(owner_clock),
    .peer_data(owner_data),
    .peer_valid(owner_valid),
    .peer_last(owner_last),
    .peer_prio(owner_prio),
    .peer_oe(u_owner.oe),
    .peer_arb(owner_arb),
    .peer_ack(owner_ack_wire),
    .peer_nack(owner_nack_wire),
    .peer_ackvc(owner_ackvc),
    .peer_ackseq(owner_ackseq)
  );

  rtr_link_model #(.PORT(3), .OWNER(1), .PPM(-100.0), .PHASE_NS(9.2), .LAUNCH_NS(6.5)) u_owner (
    .clock(owner_clock),
    .data(owner_data),
    .valid(owner_valid),
    .last(owner_last),
    .prio(owner_prio),
    .arb(owner_arb),
    .ack(owner_ack),
    .nack(owner_nack),
    .ackvc(owner_ackvc),
    .ackseq(owner_ackseq),
    .peer_clock(requester_clock),
    .peer_data(requester_data),
    .peer_valid(requester_valid),
    .peer_last(requester_last),
    .peer_prio(requester_prio),
    .peer_oe(u_requester.oe),
    .peer_arb(requester_arb),
    .peer_ack(requester_ack),
    .peer_nack(requester_nack),
    .peer_ackvc(requester_ackvc),
    .peer_ackseq(requester_ackseq)
  );

  function automatic bench_packet new_packet(input int vc, input int length);
    return make_packet(new_tag(), vc, pack_node(1, -1, 0), pack_node(-2, 1, 1), length);
  endfunction

  initial begin
    bench_packet packet;
    int waited;
    broken = 1'b0;
    // two link models and no device: there is no first reset to wait for
    monitors_armed = 1'b1;
    break_answers = $test$plusargs("break");
    through_wire = 1'b1;
    trace = $test$plusargs("trace");
    core_period_ns = 7.5;
    for (int p = 0; p < 7; p++) begin
      sender_pause[p] = 1'b0;
      sender_timeout_cycles[p] = 200;
      expect_silence[p] = 1'b0;
      early_nack[p] = 0;
      late_nack[p] = 0;
      silent[p] = 0;
      nack_all[p] = 1'b0;
      answer_hold[p] = 0;
      resync_request[p] = 1'b0;
      model_busy[p] = 1'b0;
    end
    clock_run[0] = 1'b1;
    clock_run[3] = 1'b1;

    // both directions, both channels, embedded priority, a crc error, an early nack
    for (int i = 0; i < 8; i++) begin
      packet = new_packet(i % 3 == 1, 8 + 4 * i);
      if (i == 2) begin
        packet.embed = new_packet(1, 8);
        packet.embed_after = 1;
      end
      if (i == 4)
        packet.corrupt_copies = 1;
      send(0, packet);
      packet = new_packet(i % 4 == 2, 40 - 4 * i);
      if (i == 5)
        packet.corrupt_copies = 1;
      send(3, packet);
    end
    early_nack[3] = 1;
    #20000.0;

    // a lost answer, replayed after the sender's timeout
    expect_silence[0] = 1'b1;
    silent[3] = 1;
    send(0, new_packet(0, 12));
    waited = 0;
    do begin
      #500.0;
      waited++;
    end while (waited < 40 && (model_busy[0] || model_busy[3] || senders_busy() != 0));
    if (timeouts_seen[0] != 1)
      fail($sformatf("self-test: %0d sender timeouts, expected 1", timeouts_seen[0]));
    if (late_nacks_seen[3] + late_nacks_seen[0] != 2 || early_nacks_seen[0] != 1)
      fail($sformatf("self-test: nacks early %0d late %0d, expected 1 and 2", early_nacks_seen[0], late_nacks_seen[3] + late_nacks_seen[0]));
    final_check();
    $display("self-test: %0d packets delivered at the owner, %0d at the requester", delivered_count[3], delivered_count[0]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
