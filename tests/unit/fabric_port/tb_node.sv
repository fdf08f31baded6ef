module tb_node #(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_reset,
  input  logic        port_enable,
  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  input  logic        rx_prio,
  input  logic        rx_arb,
  input  logic        rx_ack,
  input  logic        rx_nack,
  input  logic        rx_ackvc,
  input  logic        rx_ackseq,
  output logic        clk_out,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_last,
  output logic        tx_prio,
  output logic        tx_oe,
  output logic        tx_arb,
  output logic        tx_ack,
  output logic        tx_nack,
  output logic        tx_ackvc,
  output logic        tx_ackseq
);

  logic             tx_clk;
  logic [1:0]       in_claim_req;
  logic [1:0][14:0] in_claim_sender;
  logic [1:0][14:0] in_claim_dest;
  logic [1:0]       in_claim_done;
  logic [1:0]       in_claim_ok;
  logic [1:0]       in_word_valid;
  logic [1:0][31:0] in_word_data;
  logic [1:0]       in_word_taken;
  logic [1:0]       in_route_valid;
  logic [1:0][6:0]  in_route_best;
  logic [1:0][6:0]  in_route_nofar;
  logic [1:0]       in_route_fault;
  logic [1:0]       in_route_eject;
  logic [1:0]       in_end_valid;
  logic [1:0]       in_end_good;
  logic [1:0]       out_open;
  logic [1:0]       out_word_ready;
  logic [1:0]       out_word_valid;
  logic [1:0][31:0] out_word_data;
  logic [1:0][5:0]  out_word_index;
  logic [1:0]       out_word_last;
  logic [1:0]       out_word_bad;
  logic [1:0]       out_word_nofar;
  logic [1:0]       out_word_fault;
  logic [1:0]       out_ack;
  logic [1:0]       out_nack;
  logic             out_wanted;
  logic             route_hint;
  logic             hint_valid;
  logic [6:0]       hint_best;
  logic             slice_in_reset;
  logic             ev_pkt_in;
  logic             ev_nack_sent;
  logic             ev_crc_err;
  logic             ev_wdog;
  logic             ev_answer_timeout;
  logic             fault_set_link;
  logic             link_faulty;
  logic [15:0]      wdog_flit;
  logic [15:0]      wdog_answer;
  logic [15:0]      wdog_clock;
  bit               hint_force;
  int               count_pkt_in;
  int               count_nack_sent;
  int               count_crc_err;
  int               count_wdog;
  int               count_answer_timeout;
  int               count_fault;

  logic             divided;
  logic             rise_next;
  logic             high_held;
  bit               silicon_order;

  // divider, rising with core_clk on every other edge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // tx_clk from the divider's flop reaches the transmit registers after the core registers have taken the
  // shared edge, so they see the core values from after it. in silicon order tx_clk is selected from
  // core_clk itself, so both clocks reach their registers in the same step and every register takes the
  // values from before the edge, as with hold met
  always_ff @(negedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_next <= 1'b0;
    end else begin
      rise_next <= !divided;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_held <= 1'b0;
    end else begin
      high_held <= rise_next;
    end
  end

  assign tx_clk = !silicon_order ? divided : core_clk ? rise_next : high_held;

  // sticky fault status as the counters keep it
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_faulty <= 1'b0;
    end else if (fault_set_link) begin
      link_faulty <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    count_pkt_in <= count_pkt_in + int'(ev_pkt_in);
    count_nack_sent <= count_nack_sent + int'(ev_nack_sent);
    count_crc_err <= count_crc_err + int'(ev_crc_err);
    count_wdog <= count_wdog + int'(ev_wdog);
    count_answer_timeout <= count_answer_timeout + int'(ev_answer_timeout);
    count_fault <= count_fault + int'(fault_set_link);
  end

  assign route_hint = hint_force;

  rtr_fabric_port #(.PORT(PORT)) port (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .tx_clk            (tx_clk),
    .rx_clk            (rx_clk),
    .test_mode         (1'b0),
    .port_reset        (port_reset),
    .port_enable       (port_enable),
    .cfg_node_x        (5'd0),
    .cfg_node_y        (5'd0),
    .cfg_node_z        (5'd0),
    .cfg_radius        (3'd5),
    .cfg_wdog_flit     (wdog_flit),
    .cfg_wdog_answer   (wdog_answer),
    .cfg_wdog_clock    (wdog_clock),
    .usable            (7'h7F),
    .link_faulty       (link_faulty),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_last           (rx_last),
    .rx_prio           (rx_prio),
    .rx_arb            (rx_arb),
    .rx_ack            (rx_ack),
    .rx_nack           (rx_nack),
    .rx_ackvc          (rx_ackvc),
    .rx_ackseq         (rx_ackseq),
    .clk_out           (clk_out),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_last           (tx_last),
    .tx_prio           (tx_prio),
    .tx_oe             (tx_oe),
    .tx_arb            (tx_arb),
    .tx_ack            (tx_ack),
    .tx_nack           (tx_nack),
    .tx_ackvc          (tx_ackvc),
    .tx_ackseq         (tx_ackseq),
    .in_claim_req      (in_claim_req),
    .in_claim_sender   (in_claim_sender),
    .in_claim_dest     (in_claim_dest),
    .in_claim_done     (in_claim_done),
    .in_claim_ok       (in_claim_ok),
    .in_word_valid     (in_word_valid),
    .in_word_data      (in_word_data),
    .in_word_taken     (in_word_taken),
    .in_route_valid    (in_route_valid),
    .in_route_best     (in_route_best),
    .in_route_nofar    (in_route_nofar),
    .in_route_fault    (in_route_fault),
    .in_route_eject    (in_route_eject),
    .in_end_valid      (in_end_valid),
    .in_end_good       (in_end_good),
    .out_open          (out_open),
    .out_word_ready    (out_word_ready),
    .out_word_valid    (out_word_valid),
    .out_word_data     (out_word_data),
    .out_word_index    (out_word_index),
    .out_word_last     (out_word_last),
    .out_word_bad      (out_word_bad),
    .out_word_nofar    (out_word_nofar),
    .out_word_fault    (out_word_fault),
    .out_ack           (out_ack),
    .out_nack          (out_nack),
    .out_wanted        (out_wanted),
    .route_hint        (route_hint),
    .hint_valid        (hint_valid),
    .hint_best         (hint_best),
    .slice_in_reset    (slice_in_reset),
    .port_disabled     (),
    .ev_pkt_in         (ev_pkt_in),
    .ev_nack_sent      (ev_nack_sent),
    .ev_crc_err        (ev_crc_err),
    .ev_wdog           (ev_wdog),
    .ev_answer_timeout (ev_answer_timeout),
    .fault_set_link    (fault_set_link)
  );

  tb_stub_buffer stub (
    .clk             (core_clk),
    .rst_n           (rst_n),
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
    .out_open        (out_open),
    .out_word_ready  (out_word_ready),
    .out_word_valid  (out_word_valid),
    .out_word_data   (out_word_data),
    .out_word_index  (out_word_index),
    .out_word_last   (out_word_last),
    .out_word_bad    (out_word_bad),
    .out_word_nofar  (out_word_nofar),
    .out_word_fault  (out_word_fault),
    .out_ack         (out_ack),
    .out_nack        (out_nack),
    .out_wanted      (out_wanted),
    .slice_in_reset  (slice_in_reset)
  );

endmodule
