`timescale 1ns/1ps

module rtr_host_model
  import rtr_bench_packet_pkg::*;
  import rtr_bench_scoreboard_pkg::*;
#(
  parameter real DRIVE_NS = 1.0
) (
  input logic clock,
  input logic rst_n,
  output logic [31:0] in_data,
  output logic in_valid,
  output logic in_last,
  output logic in_prio,
  input logic in_ready,
  input logic in_nack,
  input logic [31:0] out_data,
  input logic out_valid,
  input logic out_last,
  input logic out_prio,
  input logic out_error,
  output logic out_ready
);

  bench_packet current[2];
  int word_index[2];
  bit nacked[2];
  bit current_bad[2];
  real word0_ns[2];
  longint backoff_until[2];
  longint cycle;
  int offered;
  bit word0_before;
  int word0_vc;
  logic [31:0] out_words[2][$];
  real out_start_ns[2];
  int offer_cycles;
  longint last_take[2];
  bit out_pending;
  logic [35:0] out_offer;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_prio = 1'b0;
    out_ready = 1'b0;
    cycle = 0;
    offered = -1;
    word0_before = 1'b0;
    word0_vc = 0;
    offer_cycles = 0;
    out_pending = 1'b0;
    out_offer = '0;
    for (int v = 0; v < 2; v++) begin
      last_take[v] = -8;
      current[v] = null;
      word_index[v] = 0;
      nacked[v] = 1'b0;
      current_bad[v] = 1'b0;
      word0_ns[v] = 0.0;
      backoff_until[v] = 0;
      out_start_ns[v] = 0.0;
    end
  end

  function automatic bit can_start(input int v);
    return current[v] == null && sendq[LOCAL][v].size() > 0 && !sender_pause[LOCAL] && backoff_until[v] <= cycle;
  endfunction

  function automatic void resync();
    for (int v = 0; v < 2; v++) begin
      if (current[v] != null && !current[v].bad_length)
        sendq[LOCAL][v].push_front(current[v]);
      current[v] = null;
      out_words[v].delete();
    end
    offered = -1;
    offer_cycles = 0;
    word0_before = 1'b0;
  endfunction

  function automatic void ingress_taken(input real edge_ns);
    int v;
    bench_packet packet;
    v = offered;
    packet = current[v];
    if (word_index[v] == 0) begin
      word0_before = 1'b1;
      word0_vc = v;
      word0_ns[v] = edge_ns;
      nacked[v] = 1'b0;
      current_bad[v] = packet.bad_length;
      copy_started(packet.tag, packet.words, packet.bad_length, edge_ns);
    end
    if (trace)
      note($sformatf("host gives packet %0d word %0d channel %0d", packet.tag, word_index[v], v));
    word_index[v]++;
    if (packet.embed != null && word_index[v] - 1 == packet.embed_after) begin
      sendq[LOCAL][1 - v].push_front(packet.embed);
      packet.embed = null;
    end
    if (word_index[v] == packet.words.size()) begin
      current[v] = null;
      if (nacked[v]) begin
        copy_answered(packet.tag, 1'b1, 1'b1, current_bad[v], LOCAL);
        if (!packet.bad_length)
          sendq[LOCAL][v].push_front(packet);
        backoff_until[v] = cycle + 16;
      end else if (!packet.bad_length) begin
        // the local port never answers a bad packet, so only good ones count as accepted
        copy_answered(packet.tag, 1'b0, 1'b0, 1'b0, LOCAL);
        starts[6].push_back(word0_ns[v]);
      end
    end
    offered = -1;
  endfunction

  function automatic void egress_taken(input real edge_ns, input logic [35:0] offer);
    int v;
    logic [31:0] data;
    logic last;
    logic prio;
    logic error;

    // the word that moved is the one sampled before the edge
    {data, last, prio, error} = offer[35:1];
    v = int'(prio);
    if (out_words[v].size() == 0) begin
      out_start_ns[v] = edge_ns;
      if (out_words[1 - v].size() > 0)
        interleaves[LOCAL]++;
      if (v == 0 || out_words[0].size() == 0)
        starts[7].push_back(edge_ns);
    end
    out_words[v].push_back(data);
    if (trace)
      note($sformatf("host takes word %0d %h prio %b last %b error %b", out_words[v].size() - 1, data, prio, last, error));
    if (error && !last)
      fail("loc_out_error without loc_out_last");
    if (last) begin
      delivered(LOCAL, out_words[v], !error, 1'b1, out_start_ns[v]);
      out_words[v].delete();
    end else if (out_words[v].size() > 40) begin
      fail("local output: packet longer than 40 words without last");
      out_words[v].delete();
    end
  endfunction

  always begin
    bit take_in;
    bit take_out;
    bit nack_seen;
    logic [35:0] taken_offer;
    real edge_ns;
    int v;

    @(negedge clock);
    take_in = in_valid && in_ready && offered >= 0;
    take_out = out_valid && out_ready;
    taken_offer = {out_data, out_last, out_prio, out_error, 1'b1};
    nack_seen = in_nack;
    if (!rst_n && in_ready)
      fail("loc_in_ready during core reset");
    if (!rst_n && out_valid)
      fail("loc_out_valid during core reset");

    // handshake rules of the local port, relaxed after a reset that withdraws the offered word
    if (out_pending && $realtime > relaxed_until_ns && (!out_valid || {out_data, out_last, out_prio, out_error, 1'b1} != out_offer))
      fail("local output changed an offered word before it was taken");
    out_pending = out_valid && !out_ready;
    out_offer = {out_data, out_last, out_prio, out_error, 1'b1};
    if (!rst_n)
      offer_cycles = 0;
    else if (in_valid && offered >= 0) begin
      offer_cycles++;
      if (take_in) begin
        if (word_index[offered] == 0 && offer_cycles < 2)
          fail("local input took word 0 in the first cycle it was offered");
        if (cycle + 1 - last_take[offered] < 4)
          fail_once("frame rule", $sformatf("local input took two words of channel %0d within one frame", offered));
        last_take[offered] = cycle + 1;
        offer_cycles = 0;
      end else if (word_index[offered] == 0 && offer_cycles == 17)
        fail("local input left word 0 untaken for 16 cycles");
    end

    @(posedge clock);
    edge_ns = $realtime;
    cycle++;
    #(DRIVE_NS);

    if (resync_request[LOCAL]) begin
      resync();
      resync_request[LOCAL] = 1'b0;
      take_in = 1'b0;
      take_out = 1'b0;
      nack_seen = 1'b0;
    end

    // nack refers to the word 0 taken at the edge before
    if (nack_seen) begin
      if (!word0_before)
        fail("loc_in_nack without a word 0 taken in the cycle before");
      else
        nacked[word0_vc] = 1'b1;
    end
    word0_before = 1'b0;

    if (take_in)
      ingress_taken(edge_ns);
    if (take_out)
      egress_taken(edge_ns, taken_offer);

    // next word offered, held until taken
    if (offered < 0) begin
      v = -1;
      if (current[1] != null || can_start(1))
        v = 1;
      else if (current[0] != null || can_start(0))
        v = 0;
      if (v >= 0 && current[v] == null) begin
        current[v] = sendq[LOCAL][v].pop_front();
        word_index[v] = 0;
      end
      offered = v;
    end
    if (offered >= 0) begin
      in_valid = 1'b1;
      in_data = current[offered].words[word_index[offered]];
      in_last = word_index[offered] == current[offered].words.size() - 1;
      in_prio = offered[0];
    end else begin
      in_valid = 1'b0;
      in_data = '0;
      in_last = 1'b0;
      in_prio = 1'b0;
    end
    out_ready = ($urandom % 100) < host_ready_percent;
    model_busy[LOCAL] = current[0] != null || current[1] != null || out_words[0].size() > 0 ||
                        out_words[1].size() > 0 || sendq[LOCAL][0].size() > 0 || sendq[LOCAL][1].size() > 0;
  end

endmodule
