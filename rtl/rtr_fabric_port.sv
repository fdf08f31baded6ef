module rtr_fabric_port #(
  parameter int PORT = 0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             tx_clk,
  input  logic             rx_clk,
  input  logic             test_mode,
  input  logic             port_reset,
  input  logic             port_enable,
  input  logic [4:0]       cfg_node_x,
  input  logic [4:0]       cfg_node_y,
  input  logic [4:0]       cfg_node_z,
  input  logic [2:0]       cfg_radius,
  input  logic [15:0]      cfg_wdog_flit,
  input  logic [15:0]      cfg_wdog_answer,
  input  logic [15:0]      cfg_wdog_clock,
  input  logic [6:0]       usable,
  input  logic             link_faulty,

  input  logic [15:0]      rx_data,
  input  logic             rx_valid,
  input  logic             rx_last,
  input  logic             rx_prio,
  input  logic             rx_arb,
  input  logic             rx_ack,
  input  logic             rx_nack,
  input  logic             rx_ackvc,
  input  logic             rx_ackseq,
  output logic             clk_out,
  output logic [15:0]      tx_data,
  output logic             tx_valid,
  output logic             tx_last,
  output logic             tx_prio,
  output logic             tx_oe,
  output logic             tx_arb,
  output logic             tx_ack,
  output logic             tx_nack,
  output logic             tx_ackvc,
  output logic             tx_ackseq,

  output logic [1:0]       in_claim_req,
  output logic [1:0][14:0] in_claim_sender,
  output logic [1:0][14:0] in_claim_dest,
  input  logic [1:0]       in_claim_done,
  input  logic [1:0]       in_claim_ok,
  output logic [1:0]       in_word_valid,
  output logic [1:0][31:0] in_word_data,
  input  logic [1:0]       in_word_taken,
  output logic [1:0]       in_route_valid,
  output logic [1:0][6:0]  in_route_best,
  output logic [1:0][6:0]  in_route_nofar,
  output logic [1:0]       in_route_fault,
  output logic [1:0]       in_route_eject,
  output logic [1:0]       in_end_valid,
  output logic [1:0]       in_end_good,

  output logic [1:0]       out_open,
  output logic [1:0]       out_word_ready,
  input  logic [1:0]       out_word_valid,
  input  logic [1:0][31:0] out_word_data,
  input  logic [1:0][5:0]  out_word_index,
  input  logic [1:0]       out_word_last,
  input  logic [1:0]       out_word_bad,
  input  logic [1:0]       out_word_nofar,
  input  logic [1:0]       out_word_fault,
  output logic [1:0]       out_ack,
  output logic [1:0]       out_nack,
  input  logic             out_wanted,
  input  logic             route_hint,

  output logic             hint_valid,
  output logic [6:0]       hint_best,
  output logic             slice_in_reset,
  output logic             port_disabled,

  output logic             ev_pkt_in,
  output logic             ev_nack_sent,
  output logic             ev_crc_err,
  output logic             ev_wdog,
  output logic             ev_answer_timeout,
  output logic             fault_set_link
);

  localparam bit OWNER = PORT < 3;

  logic        reset_request_n;
  logic        slice_request_n;
  logic        rx_rst_n;
  logic        tx_rst_n;
  logic        slice_rst_n;
  logic        monitor_rst_n;
  logic        running_synced;
  logic        slice_running;
  logic        flush_next;
  logic        request_held_n;
  logic        idle_next;

  logic        flit_write;
  logic [17:0] flit_write_data;
  logic        answer_write;
  logic [2:0]  answer_write_data;
  logic        arb_level;
  logic        clock_toggle;
  logic [17:0] flit_read_data;
  logic        flit_empty;
  logic        flit_read;
  logic [2:0]  reply_data;
  logic        reply_empty;
  logic        reply_read;
  logic        peer_arb;
  logic [1:0]  arb_primed;
  logic        arb_fresh;

  logic        discard;
  logic        close;
  logic        flit_seen;
  logic        packet_open;
  logic        last_seen;
  logic        flit0_valid;
  logic [15:0] flit0_data;
  logic        word0_valid;
  logic        word0_vc;
  logic [31:0] word0_data;
  logic        word1_valid;
  logic        word1_vc;
  logic [31:0] word1_data;
  logic [1:0]       route_valid;
  logic [1:0]       route_valid_next;
  logic [1:0][6:0]  route_best;
  logic [1:0][6:0]  route_nofar;
  logic [1:0]       route_fault;
  logic [1:0]       route_eject;

  logic [1:0]  answer_ready;
  logic [1:0]  answer_ready_next;
  logic [1:0]  answer_request;
  logic [1:0]  answer_nack;
  logic [1:0]  answer_seq;
  logic        answer_valid;
  logic        answer_negative;
  logic        answer_vc;
  logic        answer_bit;
  logic        update;
  logic        egress_waiting;
  logic [1:0]  last_sent;
  logic [1:0]  next_seq;
  logic [1:0]  word0_arrived;
  logic        want_send;
  logic        cut;
  logic        flit_arrived;
  logic        end_hold;
  logic        arrival_hold;
  logic        peer_end;
  logic        rx_recent;

  // configuration copies
  // the register block drives every port from across the die, so each port keeps its own copy of what
  // it uses, one core cycle behind the register
  logic [4:0]  node_x;
  logic [4:0]  node_y;
  logic [4:0]  node_z;
  logic [2:0]  radius;
  logic [15:0] wdog_flit;
  logic [15:0] wdog_answer;
  logic [15:0] wdog_clock;
  logic        enabled;
  logic        faulty;
  logic [6:0]  usable_copy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      node_x <= 5'd0;
      node_y <= 5'd0;
      node_z <= 5'd0;
      radius <= 3'd5;
      wdog_flit <= 16'd256;
      wdog_answer <= 16'd1024;
      wdog_clock <= 16'd64;
      enabled <= 1'b1;
      faulty <= 1'b0;
      usable_copy <= 7'b100_0000;
    end else begin
      node_x <= cfg_node_x;
      node_y <= cfg_node_y;
      node_z <= cfg_node_z;
      radius <= cfg_radius;
      wdog_flit <= cfg_wdog_flit;
      wdog_answer <= cfg_wdog_answer;
      wdog_clock <= cfg_wdog_clock;
      enabled <= port_enable;
      faulty <= link_faulty;
      usable_copy <= usable;
    end
  end

  // slice resets: either half in reset holds the core half
  // the request is registered here, because the port reset and the core reset come from across the die
  // and the synchronizers below have only one core period for their asynchronous inputs. in test mode
  // the pin reset is passed on directly, so that no scan flop can reset the slice during shift
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_request_n <= 1'b0;
    end else begin
      reset_request_n <= !port_reset;
    end
  end

  assign slice_request_n = test_mode ? core_rst_n : reset_request_n;

  // the slice clears right after the core edge at which slice_request_n falls and stays clear while it is
  // low. the slice registers that the registers kept through the port reset read are read through it
  // (slice_live in the units), so the kept registers see reset values from that edge on and take their
  // next state only from values that change at clock edges

  rtr_reset_sync rx_reset (
    .clk       (rx_clk),
    .test_mode (test_mode),
    .arst_n    (slice_request_n),
    .rst_n     (rx_rst_n)
  );

  rtr_reset_sync tx_reset (
    .clk       (tx_clk),
    .test_mode (test_mode),
    .arst_n    (slice_request_n),
    .rst_n     (tx_rst_n)
  );

  rtr_reset_sync core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (slice_request_n && rx_rst_n && tx_rst_n),
    .rst_n     (slice_rst_n)
  );

  rtr_reset_sync monitor_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (slice_request_n),
    .rst_n     (monitor_rst_n)
  );

  rtr_sync #(.WIDTH(1)) running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (slice_rst_n),
    .q     (running_synced)
  );

  // the flush takes one register more than the synchronizer, so that the outputs to the buffer can be
  // registered from its next state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_running <= 1'b0;
    end else begin
      slice_running <= running_synced;
    end
  end

  assign flush_next = !running_synced;
  assign slice_in_reset = !slice_running;
  assign port_disabled = !enabled;

  // the slice clears in the cycle after reset_request_n falls, long before flush_next rises, so the outputs
  // to the buffer are held idle from the request on. the delayed copy covers a request of a single cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_held_n <= 1'b0;
    end else begin
      request_held_n <= reset_request_n;
    end
  end

  assign idle_next = flush_next || !reset_request_n || !request_held_n;

  // receive
  rtr_link_rx receive (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .core_active  (slice_rst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .rx_last      (rx_last),
    .rx_prio      (rx_prio),
    .rx_arb       (rx_arb),
    .rx_ack       (rx_ack),
    .rx_nack      (rx_nack),
    .rx_ackvc     (rx_ackvc),
    .rx_ackseq    (rx_ackseq),
    .flit_write   (flit_write),
    .flit_data    (flit_write_data),
    .answer_write (answer_write),
    .answer_data  (answer_write_data),
    .arb_level    (arb_level),
    .clock_toggle (clock_toggle)
  );

  rtr_link_fifo #(.WIDTH(18), .DEPTH(8)) flit_fifo (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (flit_write),
    .write_data   (flit_write_data),
    .write_full   (),
    .read_clk     (core_clk),
    .read_rst_n   (slice_rst_n),
    .read_enable  (flit_read),
    .read_data    (flit_read_data),
    .read_empty   (flit_empty)
  );

  rtr_link_fifo #(.WIDTH(3), .DEPTH(4)) answer_fifo (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (answer_write),
    .write_data   (answer_write_data),
    .write_full   (),
    .read_clk     (core_clk),
    .read_rst_n   (slice_rst_n),
    .read_enable  (reply_read),
    .read_data    (reply_data),
    .read_empty   (reply_empty)
  );

  // answers from the neighbour are taken into a core register before the window logic, because the
  // fifo entries are rx flops and reach the core under a max_delay only
  logic       reply_valid;
  logic       reply_valid_r;
  logic [2:0] reply_held;
  logic       reply_taken;
  logic       answer_seen;

  assign reply_read = !reply_empty;

  always_ff @(posedge core_clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      reply_valid_r <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      reply_valid_r <= !reply_empty;
      answer_seen <= reply_taken;
    end
  end

  assign reply_valid = slice_request_n && reply_valid_r;

  always_ff @(posedge core_clk) begin
    if (!reply_empty && slice_request_n) begin
      reply_held <= reply_data;
    end
  end

  rtr_sync #(.WIDTH(1)) arb_sync (
    .clk   (core_clk),
    .rst_n (slice_rst_n),
    .d     (arb_level),
    .q     (peer_arb)
  );

  // the synchronizer gives its reset value for two core edges after the slice leaves reset, and the
  // transmit half may leave reset well before the slice. this pair leaves the same reset with it and marks
  // the edge from which peer_arb is a sampled level
  always_ff @(posedge core_clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      arb_primed <= 2'b00;
    end else begin
      arb_primed <= {arb_primed[0], 1'b1};
    end
  end

  assign arb_fresh = arb_primed[1];

  rtr_flit_assembler assembler (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .hold_rst_n      (core_rst_n),
    .slice_live      (slice_request_n),
    .flush           (slice_in_reset),
    .flush_next      (flush_next),
    .idle_next       (idle_next),
    .port_enable     (enabled),
    .fifo_data       (flit_read_data),
    .fifo_empty      (flit_empty),
    .fifo_read       (flit_read),
    .discard         (discard),
    .close           (close),
    .flit_seen       (flit_seen),
    .flit_arrived    (flit_arrived),
    .packet_open     (packet_open),
    .last_seen       (last_seen),
    .flit0_valid     (flit0_valid),
    .flit0_data      (flit0_data),
    .word0_valid     (word0_valid),
    .word0_vc        (word0_vc),
    .word0_data      (word0_data),
    .word1_valid     (word1_valid),
    .word1_vc        (word1_vc),
    .word1_data      (word1_data),
    .route_valid     (route_valid),
    .route_valid_next (route_valid_next),
    .route_best      (route_best),
    .route_nofar     (route_nofar),
    .route_fault     (route_fault),
    .route_eject     (route_eject),
    .in_claim_req    (in_claim_req),
    .in_claim_sender (in_claim_sender),
    .in_claim_dest   (in_claim_dest),
    .in_claim_done   (in_claim_done),
    .in_claim_ok     (in_claim_ok),
    .in_word_valid   (in_word_valid),
    .in_word_data    (in_word_data),
    .in_word_taken   (in_word_taken),
    .in_route_valid  (in_route_valid),
    .in_route_best   (in_route_best),
    .in_route_nofar  (in_route_nofar),
    .in_route_fault  (in_route_fault),
    .in_route_eject  (in_route_eject),
    .in_end_valid    (in_end_valid),
    .in_end_good     (in_end_good),
    .answer_ready    (answer_ready),
    .answer_ready_next (answer_ready_next),
    .answer_request  (answer_request),
    .answer_nack     (answer_nack),
    .answer_seq      (answer_seq),
    .ev_crc_err      (ev_crc_err)
  );

  rtr_route_unit route (
    .clk         (core_clk),
    .rst_n       (slice_rst_n),
    .hold_rst_n  (core_rst_n),
    .slice_live  (slice_request_n),
    .cfg_node_x  (node_x),
    .cfg_node_y  (node_y),
    .cfg_node_z  (node_z),
    .cfg_radius  (radius),
    .usable      (usable_copy),
    .word0_valid (word0_valid),
    .word0_vc    (word0_vc),
    .word0_data  (word0_data),
    .flit0_valid (flit0_valid),
    .flit0_data  (flit0_data),
    .word1_valid (word1_valid),
    .word1_vc    (word1_vc),
    .word1_data  (word1_data),
    .hint_valid  (hint_valid),
    .hint_best   (hint_best),
    .route_valid (route_valid),
    .route_valid_next (route_valid_next),
    .route_best  (route_best),
    .route_nofar (route_nofar),
    .route_fault (route_fault),
    .route_eject (route_eject)
  );

  rtr_link_watchdog watchdog (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .monitor_rst_n   (monitor_rst_n),
    .hold_rst_n      (core_rst_n),
    .slice_live      (slice_request_n),
    .cfg_wdog_flit   (wdog_flit),
    .cfg_wdog_clock  (wdog_clock),
    .packet_open     (packet_open),
    .flit_seen       (flit_seen),
    .clock_toggle    (clock_toggle),
    .answer_timeout  (ev_answer_timeout),
    .answer_seen     (answer_seen),
    .close           (close),
    .ev_wdog         (ev_wdog),
    .fault_set_link  (fault_set_link)
  );

  // channel turn and answers
  // a slot waiting for this output counts only while the output can take a packet, so that a full
  // window or a faulty link does not hold the channel
  assign want_send = (out_wanted && |out_open) || route_hint || egress_waiting;

  // core pulses held for two cycles, so that the next tx edge sees each once
  always_ff @(posedge core_clk or negedge slice_rst_n) begin
    if (!slice_rst_n) begin
      end_hold <= 1'b0;
      arrival_hold <= 1'b0;
    end else begin
      end_hold <= last_seen;
      arrival_hold <= flit_arrived;
    end
  end

  assign peer_end = last_seen || end_hold;
  assign rx_recent = flit_arrived || arrival_hold;

  // one claim is answered per cycle over all inputs, so the two channels never grant together
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_pkt_in <= 1'b0;
    end else begin
      ev_pkt_in <= |(in_claim_req & in_claim_done & in_claim_ok);
    end
  end

  // word 0 is counted a cycle after it arrives. the next grant of the channel waits until the current
  // packet has been read out, so the window never sees a late count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word0_arrived <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        word0_arrived[v] <= out_word_valid[v] && out_word_index[v] == 6'd0;
      end
    end
  end

  rtr_link_ctrl control (
    .clk             (core_clk),
    .rst_n           (slice_rst_n),
    .hold_rst_n      (core_rst_n),
    .slice_live      (slice_request_n),
    .flush           (slice_in_reset),
    .flush_next      (flush_next),
    .update          (update),
    .port_enable     (enabled),
    .port_enable_next (port_enable),
    .link_faulty     (faulty),
    .link_faulty_next (link_faulty),
    .cfg_wdog_answer (wdog_answer),
    .cfg_wdog_flit   (wdog_flit),
    .cut             (cut),
    .answer_request  (answer_request),
    .answer_nack     (answer_nack),
    .answer_seq      (answer_seq),
    .answer_ready    (answer_ready),
    .answer_ready_next (answer_ready_next),
    .answer_valid    (answer_valid),
    .answer_negative (answer_negative),
    .answer_vc       (answer_vc),
    .answer_bit      (answer_bit),
    .ev_nack_sent    (ev_nack_sent),
    .reply_data      (reply_held),
    .reply_empty     (!reply_valid),
    .reply_read      (reply_taken),
    .word0_arrived   (word0_arrived),
    .last_sent       (last_sent),
    .next_seq        (next_seq),
    .out_open        (out_open),
    .out_ack         (out_ack),
    .out_nack        (out_nack),
    .answer_timeout  (ev_answer_timeout)
  );

  // transmit
  rtr_link_tx #(.OWNER(OWNER)) transmit (
    .core_clk        (core_clk),
    .core_rst_n      (slice_rst_n),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .flush           (slice_in_reset),
    .flush_next      (flush_next),
    .hold_rst_n      (core_rst_n),
    .slice_live      (slice_request_n),
    .port_enable     (enabled),
    .out_word_valid  (out_word_valid),
    .out_word_data   (out_word_data),
    .out_word_index  (out_word_index),
    .out_word_last   (out_word_last),
    .out_word_bad    (out_word_bad),
    .out_word_nofar  (out_word_nofar),
    .out_word_fault  (out_word_fault),
    .out_word_ready  (out_word_ready),
    .next_seq        (next_seq),
    .update          (update),
    .egress_waiting  (egress_waiting),
    .last_sent       (last_sent),
    .peer_arb        (peer_arb),
    .arb_fresh       (arb_fresh),
    .want_send       (want_send),
    .peer_end        (peer_end),
    .rx_recent       (rx_recent),
    .cut             (cut),
    .discard         (discard),
    .answer_valid    (answer_valid),
    .answer_negative (answer_negative),
    .answer_vc       (answer_vc),
    .answer_bit      (answer_bit),
    .clk_out         (clk_out),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_last         (tx_last),
    .tx_prio         (tx_prio),
    .tx_oe           (tx_oe),
    .tx_arb          (tx_arb),
    .tx_ack          (tx_ack),
    .tx_nack         (tx_nack),
    .tx_ackvc        (tx_ackvc),
    .tx_ackseq       (tx_ackseq)
  );

endmodule
