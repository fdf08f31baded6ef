module rtr_link_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_rst_n,
  input  logic        slice_live,
  input  logic        flush,
  input  logic        flush_next,
  input  logic        update,
  input  logic        port_enable,
  input  logic        port_enable_next,
  input  logic        link_faulty,
  input  logic        link_faulty_next,
  input  logic [15:0] cfg_wdog_answer,
  input  logic [15:0] cfg_wdog_flit,

  output logic        cut,

  input  logic [1:0]  answer_request,
  input  logic [1:0]  answer_nack,
  input  logic [1:0]  answer_seq,
  output logic [1:0]  answer_ready,
  output logic [1:0]  answer_ready_next,
  output logic        answer_valid,
  output logic        answer_negative,
  output logic        answer_vc,
  output logic        answer_bit,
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
  output logic        answer_timeout
);

  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [1:0] pending_nack;
  logic [1:0] pending_seq;

  logic       flushing;
  logic       reply_nack;
  logic       reply_vc;
  logic       reply_seq;
  logic [1:0] timeout_hit;
  logic [1:0] match_hit;
  logic [1:0] unsent;
  logic [16:0] quiet_timer;
  logic [16:0] quiet_timer_r;
  logic       quiet_done;
  logic       started;
  logic       answer_watch;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign quiet_timer = slice_live ? quiet_timer_r : '0;

  // a packet cut by a reset or disable stays open at the neighbour. keep quiet until its flit
  // watchdog has closed it, so that the next packet is not taken as its tail
  assign quiet_done = quiet_timer >= {1'b0, cfg_wdog_flit} + 17'd32;

  // every port reset is followed by the quiet time, because an acknowledge of a packet sent before
  // it could match the restarted sequence bit. started keeps the core reset out of this
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      started <= 1'b0;
    end else if (!flush) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      cut <= 1'b0;
    end else if ((flush && started) || (flushing && |unsent)) begin
      cut <= 1'b1;
    end else if (quiet_done) begin
      cut <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_timer_r <= '0;
    end else if (!cut || flushing) begin
      quiet_timer_r <= '0;
    end else if (!quiet_done) begin
      quiet_timer_r <= quiet_timer + 17'd1;
    end
  end

  // answers to the neighbour, one per tx cycle, priority first
  assign answer_ready = ~pending;
  assign answer_ready_next = ~pending_next;

  always_comb begin
    pending_next = pending | answer_request;
    if (update) begin
      if (pending[1]) begin
        pending_next[1] = 1'b0;
      end else if (pending[0]) begin
        pending_next[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_nack <= '0;
      pending_seq <= '0;
      answer_valid <= 1'b0;
      answer_negative <= 1'b0;
      answer_vc <= 1'b0;
      answer_bit <= 1'b0;
    end else begin
      pending <= pending_next;
      for (int v = 0; v < 2; v++) begin
        if (answer_request[v] && !pending[v]) begin
          pending_nack[v] <= answer_nack[v];
          pending_seq[v] <= answer_seq[v];
        end
      end
      if (update) begin
        answer_valid <= |pending;
        if (pending[1]) begin
          answer_negative <= pending_nack[1];
          answer_vc <= 1'b1;
          answer_bit <= pending_seq[1];
        end else if (pending[0]) begin
          answer_negative <= pending_nack[0];
          answer_vc <= 1'b0;
          answer_bit <= pending_seq[0];
        end
      end
    end
  end

  // events leave the port from registers that a port reset leaves alone
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      ev_nack_sent <= 1'b0;
    end else begin
      ev_nack_sent <= update && (pending[1] ? pending_nack[1] : pending[0] && pending_nack[0]);
    end
  end

  // answers from the neighbour
  assign reply_read = !reply_empty;
  assign reply_nack = reply_data[2];
  assign reply_vc = reply_data[1];
  assign reply_seq = reply_data[0];
  assign flushing = flush || !port_enable;
  assign answer_watch = cfg_wdog_answer != 16'd0;

  for (genvar v = 0; v < 2; v++) begin : channel

    logic [1:0]  count;
    logic        oldest_seq;
    logic [1:0]  sent;
    logic        answered;
    logic        answered_nack;
    logic        timed_out;
    logic        second_answered;
    logic        second_hit;
    logic        second_lost;
    logic [15:0] timer;
    logic [15:0] timer_second;
    logic [15:0] second_age;
    logic        deliver;
    logic        deliver_nack;
    logic [1:0]  count_after_pop;
    logic [1:0]  count_next;
    logic [1:0]  sent_after_pop;
    logic        oldest_after_pop;
    logic        mark_sent;

    // an answer may meet the release of the packet before it, so it is matched against the
    // window as it stands after that release
    assign unsent[v] = (count != 2'd0 && !sent[0]) || (count == 2'd2 && !sent[1]);
    assign deliver = count != 2'd0 && (flushing || (answered && sent[0]));
    assign deliver_nack = flushing || answered_nack;
    assign count_after_pop = deliver ? count - 2'd1 : count;
    assign sent_after_pop = deliver ? {1'b0, sent[1]} : sent;
    assign oldest_after_pop = deliver ? !oldest_seq : oldest_seq;

    // a last flit marks the oldest unsent entry left after this cycle's pop. a flush pops entries
    // whose packets may still be on the wire, so while flushing, or with no unsent entry left, the
    // flit is that of a packet already out of the window and marks nothing
    assign mark_sent = last_sent[v] && !flushing
                       && ((count_after_pop != 2'd0 && !sent_after_pop[0])
                           || (count_after_pop == 2'd2 && !sent_after_pop[1]));

    // answers are ignored during the quiet time, when a word 0 may already wait in the egress fifo
    assign match_hit[v] = !reply_empty && reply_vc == 1'(v) && !flushing && !cut && count_after_pop != 2'd0
                          && (deliver || !answered) && reply_seq == oldest_after_pop;

    // an answer with the second packet's bit while the oldest is open is ignored. if the oldest then
    // times out, that answer was the second's own and the oldest's is lost, so the second is
    // replayed at once. waiting for its own timeout would let every later answer meet an older lost one
    assign second_hit = !reply_empty && reply_vc == 1'(v) && !flushing && !cut && count == 2'd2 && !answered
                        && reply_seq != oldest_seq;
    assign second_lost = second_answered && timed_out;
    assign second_age = sent[1] && timer_second != 16'hFFFF ? timer_second + 16'd1 : timer_second;
    // one timeout a cycle, so that every one is counted
    assign timeout_hit[v] = !flushing && count != 2'd0 && sent[0] && !answered && !match_hit[v]
                            && answer_watch && timer >= cfg_wdog_answer && (v == 1 || !timeout_hit[1]);

    // unanswered packets of this output, kept through a port reset so that each gets its nack
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        count <= '0;
        oldest_seq <= 1'b0;
        next_seq[v] <= 1'b0;
        sent <= '0;
        answered <= 1'b0;
        answered_nack <= 1'b0;
        timed_out <= 1'b0;
        second_answered <= 1'b0;
        timer <= '0;
        timer_second <= '0;
        out_ack[v] <= 1'b0;
        out_nack[v] <= 1'b0;
      end else begin
        out_ack[v] <= deliver && !deliver_nack;
        out_nack[v] <= deliver && deliver_nack;
        oldest_seq <= oldest_after_pop;

        if (match_hit[v] || timeout_hit[v]) begin
          answered <= 1'b1;
          answered_nack <= reply_nack || timeout_hit[v];
        end else if (deliver) begin
          answered <= second_lost && !flushing;
          answered_nack <= 1'b1;
        end

        if (deliver) begin
          timed_out <= 1'b0;
          second_answered <= 1'b0;
        end else begin
          timed_out <= timed_out || timeout_hit[v];
          second_answered <= second_answered || second_hit;
        end

        // each packet times out from its own last flit, so the second one keeps its age, this cycle's
        // count included, when it becomes the oldest
        if (deliver) begin
          timer <= second_age;
        end else if (!sent[0] || answered) begin
          timer <= '0;
        end else if (timer != 16'hFFFF) begin
          timer <= timer + 16'd1;
        end

        if (deliver || !sent[1]) begin
          timer_second <= '0;
        end else begin
          timer_second <= second_age;
        end

        count <= count_next;
        if (word0_arrived[v] && count_after_pop != 2'd2) begin
          next_seq[v] <= !next_seq[v];
        end

        if (mark_sent) begin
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

    assign count_next = word0_arrived[v] && count_after_pop != 2'd2 ? count_after_pop + 2'd1 : count_after_pop;

    // registered from the next state, because the allocator takes it across the die
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        out_open[v] <= 1'b0;
      end else begin
        out_open[v] <= !flush_next && port_enable_next && !link_faulty_next && count_next != 2'd2;
      end
    end

  end

  // registered, because the event goes to the register block across the die
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      answer_timeout <= 1'b0;
    end else begin
      answer_timeout <= |timeout_hit;
    end
  end

endmodule
