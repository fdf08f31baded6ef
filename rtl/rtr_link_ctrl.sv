module rtr_link_ctrl #(
  parameter bit OWNER = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_rst_n,
  input  logic        flush,
  input  logic        update,
  input  logic        port_enable,
  input  logic        link_faulty,
  input  logic [15:0] cfg_wdog_answer,
  input  logic [15:0] cfg_wdog_flit,

  input  logic        peer_arb,
  input  logic        want_send,
  input  logic        tx_busy,
  input  logic        last_seen,
  output logic        drive,
  output logic        arb,
  output logic        start_allow,

  input  logic [1:0]  answer_request,
  input  logic [1:0]  answer_nack,
  input  logic [1:0]  answer_seq,
  output logic [1:0]  answer_ready,
  output logic        answer_valid,
  output logic        answer_negative,
  output logic        answer_vc,
  output logic        answer_bit,
  output logic        ev_pkt_in,
  output logic        ev_nack_sent,

  input  logic [2:0]  reply_data,
  input  logic        reply_empty,
  output logic        reply_read,
  input  logic [1:0]  word0_arrived,
  input  logic [1:0]  last_sent,
  output logic [1:0]  next_seq,
  output logic [1:0]  out_open,
  output logic [1:0]  out_ack,
  output logic [1:0]  out_nack,
  output logic        answer_timeout,
  output logic        answer_matched
);

  typedef enum logic [2:0] {
    RECLAIM,
    OWN,
    HANDOFF,
    GRANTED,
    IDLE,
    REQUEST,
    ACTIVE,
    RELEASE
  } turn_t;

  turn_t      turn;
  logic [1:0] quiet;
  logic       last_flag;
  logic       started;

  logic [1:0] pending;
  logic [1:0] pending_nack;
  logic [1:0] pending_seq;

  logic       flushing;
  logic       reply_nack;
  logic       reply_vc;
  logic       reply_seq;
  logic [1:0] timeout_hit;
  logic [1:0] match_hit;
  logic [1:0] unsent;
  logic       cut;
  logic [16:0] quiet_timer;
  logic       quiet_done;
  logic       start_turn;

  // channel turn, stepped once per tx cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= OWNER ? RECLAIM : IDLE;
      quiet <= '0;
      drive <= 1'b0;
      arb <= 1'b0;
      start_turn <= 1'b0;
      started <= 1'b0;
    end else if (update) begin
      case (turn)
        RECLAIM: begin
          if (peer_arb) begin
            quiet <= '0;
          end else if (quiet == 2'd2) begin
            turn <= OWN;
            drive <= 1'b1;
            start_turn <= 1'b1;
            started <= 1'b0;
          end else begin
            quiet <= quiet + 2'd1;
          end
        end
        // a reclaimed turn carries at least one own packet before the next grant
        OWN: begin
          started <= started || tx_busy;
          start_turn <= !peer_arb || (want_send && !started && !tx_busy);
          if (peer_arb && !start_turn && !tx_busy) begin
            turn <= HANDOFF;
            drive <= 1'b0;
          end
        end
        HANDOFF: begin
          turn <= GRANTED;
          arb <= 1'b1;
        end
        GRANTED: begin
          if (!peer_arb || ((last_flag || last_seen) && want_send)) begin
            turn <= RECLAIM;
            arb <= 1'b0;
            quiet <= '0;
          end
        end
        IDLE: begin
          if (quiet != 2'd3) begin
            quiet <= quiet + 2'd1;
          end else if (want_send && !peer_arb) begin
            turn <= REQUEST;
            arb <= 1'b1;
          end
        end
        REQUEST: begin
          if (peer_arb) begin
            turn <= ACTIVE;
            drive <= 1'b1;
            start_turn <= 1'b1;
          end else if (!want_send) begin
            turn <= IDLE;
            arb <= 1'b0;
            quiet <= '0;
          end
        end
        ACTIVE: begin
          start_turn <= want_send && peer_arb;
          if (!start_turn && !tx_busy) begin
            turn <= RELEASE;
            drive <= 1'b0;
          end
        end
        default: begin
          turn <= IDLE;
          arb <= 1'b0;
          quiet <= '0;
        end
      endcase
    end
  end

  // a packet cut by a reset or disable stays open at the neighbour. keep quiet until its flit
  // watchdog has closed it, so that the next packet is not taken as its tail
  assign start_allow = start_turn && !cut;
  assign quiet_done = quiet_timer >= {1'b0, cfg_wdog_flit} + 17'd32;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      cut <= 1'b0;
    end else if (flushing && |unsent) begin
      cut <= 1'b1;
    end else if (quiet_done) begin
      cut <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_timer <= '0;
    end else if (!cut || flushing) begin
      quiet_timer <= '0;
    end else if (!quiet_done) begin
      quiet_timer <= quiet_timer + 17'd1;
    end
  end

  // end of a packet from the requester, held until the next turn step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_flag <= 1'b0;
    end else begin
      last_flag <= (last_flag && !update) || (last_seen && turn == GRANTED && !update);
    end
  end

  // answers to the neighbour, one per tx cycle, priority first
  assign answer_ready = ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_nack <= '0;
      pending_seq <= '0;
      answer_valid <= 1'b0;
      answer_negative <= 1'b0;
      answer_vc <= 1'b0;
      answer_bit <= 1'b0;
      ev_pkt_in <= 1'b0;
      ev_nack_sent <= 1'b0;
    end else begin
      ev_pkt_in <= 1'b0;
      ev_nack_sent <= 1'b0;
      for (int v = 0; v < 2; v++) begin
        if (answer_request[v] && !pending[v]) begin
          pending[v] <= 1'b1;
          pending_nack[v] <= answer_nack[v];
          pending_seq[v] <= answer_seq[v];
        end
      end
      if (update) begin
        answer_valid <= |pending;
        if (pending[1]) begin
          pending[1] <= 1'b0;
          answer_negative <= pending_nack[1];
          answer_vc <= 1'b1;
          answer_bit <= pending_seq[1];
          ev_pkt_in <= !pending_nack[1];
          ev_nack_sent <= pending_nack[1];
        end else if (pending[0]) begin
          pending[0] <= 1'b0;
          answer_negative <= pending_nack[0];
          answer_vc <= 1'b0;
          answer_bit <= pending_seq[0];
          ev_pkt_in <= !pending_nack[0];
          ev_nack_sent <= pending_nack[0];
        end
      end
    end
  end

  // answers from the neighbour
  assign reply_read = !reply_empty;
  assign reply_nack = reply_data[2];
  assign reply_vc = reply_data[1];
  assign reply_seq = reply_data[0];
  assign flushing = flush || !port_enable;

  for (genvar v = 0; v < 2; v++) begin : channel

    logic [1:0]  count;
    logic        oldest_seq;
    logic [1:0]  sent;
    logic        answered;
    logic        answered_nack;
    logic        second_lost;
    logic        second_hit;
    logic [15:0] timer;
    logic        deliver;
    logic        deliver_nack;
    logic [1:0]  count_after_pop;
    logic [1:0]  sent_after_pop;

    assign match_hit[v] = !reply_empty && reply_vc == 1'(v) && !flushing && count != 2'd0 && !answered
                          && reply_seq == oldest_seq;
    // one timeout a cycle, so that every one is counted
    assign timeout_hit[v] = !flushing && count != 2'd0 && sent[0] && !answered && !match_hit[v]
                            && timer >= cfg_wdog_answer && (v == 1 || !timeout_hit[1]);
    // the second packet's answer came while the oldest was still open and was dropped. replay
    // the second at once when the oldest resolves, instead of waiting for its own timeout
    assign second_hit = !reply_empty && reply_vc == 1'(v) && !flushing && count == 2'd2 && !answered
                        && reply_seq != oldest_seq;
    assign unsent[v] = (count != 2'd0 && !sent[0]) || (count == 2'd2 && !sent[1]);
    assign deliver = count != 2'd0 && (flushing || (answered && sent[0]));
    assign deliver_nack = flushing || answered_nack;
    assign count_after_pop = deliver ? count - 2'd1 : count;
    assign sent_after_pop = deliver ? {1'b0, sent[1]} : sent;

    // unanswered packets of this output, kept through a port reset so that each gets its nack
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        count <= '0;
        oldest_seq <= 1'b0;
        next_seq[v] <= 1'b0;
        sent <= '0;
        answered <= 1'b0;
        answered_nack <= 1'b0;
        second_lost <= 1'b0;
        timer <= '0;
        out_ack[v] <= 1'b0;
        out_nack[v] <= 1'b0;
      end else begin
        out_ack[v] <= deliver && !deliver_nack;
        out_nack[v] <= deliver && deliver_nack;

        if (deliver) begin
          oldest_seq <= !oldest_seq;
          answered <= second_lost && !flushing;
          answered_nack <= 1'b1;
          second_lost <= 1'b0;
        end else if (match_hit[v] || timeout_hit[v]) begin
          answered <= 1'b1;
          answered_nack <= reply_nack || timeout_hit[v];
        end

        if (second_hit) begin
          second_lost <= 1'b1;
        end

        if (deliver || !sent[0] || answered) begin
          timer <= '0;
        end else if (timer != 16'hFFFF) begin
          timer <= timer + 16'd1;
        end

        if (word0_arrived[v] && count_after_pop != 2'd2) begin
          count <= count_after_pop + 2'd1;
          next_seq[v] <= !next_seq[v];
        end else begin
          count <= count_after_pop;
        end

        if (last_sent[v]) begin
          sent <= sent_after_pop[0] ? {1'b1, sent_after_pop[0]} : {sent_after_pop[1], 1'b1};
        end else begin
          sent <= sent_after_pop;
        end

        if (flush && count == 2'd0) begin
          oldest_seq <= 1'b0;
          next_seq[v] <= 1'b0;
        end
      end
    end

    assign out_open[v] = !flushing && !link_faulty && count != 2'd2;

  end

  assign answer_timeout = |timeout_hit;
  assign answer_matched = |match_hit;

endmodule
