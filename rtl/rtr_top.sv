module rtr_top #(
  parameter int SLOTS = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        fab0_clk_in,
  input  logic [15:0] fab0_rx_data,
  input  logic        fab0_rx_valid,
  input  logic        fab0_rx_last,
  input  logic        fab0_rx_prio,
  input  logic        fab0_rx_arb,
  input  logic        fab0_rx_ack,
  input  logic        fab0_rx_nack,
  input  logic        fab0_rx_ackvc,
  input  logic        fab0_rx_ackseq,
  output logic        fab0_clk_out,
  output logic [15:0] fab0_tx_data,
  output logic        fab0_tx_valid,
  output logic        fab0_tx_last,
  output logic        fab0_tx_prio,
  output logic        fab0_tx_oe,
  output logic        fab0_tx_arb,
  output logic        fab0_tx_ack,
  output logic        fab0_tx_nack,
  output logic        fab0_tx_ackvc,
  output logic        fab0_tx_ackseq,
  input  logic        fab1_clk_in,
  input  logic [15:0] fab1_rx_data,
  input  logic        fab1_rx_valid,
  input  logic        fab1_rx_last,
  input  logic        fab1_rx_prio,
  input  logic        fab1_rx_arb,
  input  logic        fab1_rx_ack,
  input  logic        fab1_rx_nack,
  input  logic        fab1_rx_ackvc,
  input  logic        fab1_rx_ackseq,
  output logic        fab1_clk_out,
  output logic [15:0] fab1_tx_data,
  output logic        fab1_tx_valid,
  output logic        fab1_tx_last,
  output logic        fab1_tx_prio,
  output logic        fab1_tx_oe,
  output logic        fab1_tx_arb,
  output logic        fab1_tx_ack,
  output logic        fab1_tx_nack,
  output logic        fab1_tx_ackvc,
  output logic        fab1_tx_ackseq,
  input  logic        fab2_clk_in,
  input  logic [15:0] fab2_rx_data,
  input  logic        fab2_rx_valid,
  input  logic        fab2_rx_last,
  input  logic        fab2_rx_prio,
  input  logic        fab2_rx_arb,
  input  logic        fab2_rx_ack,
  input  logic        fab2_rx_nack,
  input  logic        fab2_rx_ackvc,
  input  logic        fab2_rx_ackseq,
  output logic        fab2_clk_out,
  output logic [15:0] fab2_tx_data,
  output logic        fab2_tx_valid,
  output logic        fab2_tx_last,
  output logic        fab2_tx_prio,
  output logic        fab2_tx_oe,
  output logic        fab2_tx_arb,
  output logic        fab2_tx_ack,
  output logic        fab2_tx_nack,
  output logic        fab2_tx_ackvc,
  output logic        fab2_tx_ackseq,
  input  logic        fab3_clk_in,
  input  logic [15:0] fab3_rx_data,
  input  logic        fab3_rx_valid,
  input  logic        fab3_rx_last,
  input  logic        fab3_rx_prio,
  input  logic        fab3_rx_arb,
  input  logic        fab3_rx_ack,
  input  logic        fab3_rx_nack,
  input  logic        fab3_rx_ackvc,
  input  logic        fab3_rx_ackseq,
  output logic        fab3_clk_out,
  output logic [15:0] fab3_tx_data,
  output logic        fab3_tx_valid,
  output logic        fab3_tx_last,
  output logic        fab3_tx_prio,
  output logic        fab3_tx_oe,
  output logic        fab3_tx_arb,
  output logic        fab3_tx_ack,
  output logic        fab3_tx_nack,
  output logic        fab3_tx_ackvc,
  output logic        fab3_tx_ackseq,
  input  logic        fab4_clk_in,
  input  logic [15:0] fab4_rx_data,
  input  logic        fab4_rx_valid,
  input  logic        fab4_rx_last,
  input  logic        fab4_rx_prio,
  input  logic        fab4_rx_arb,
  input  logic        fab4_rx_ack,
  input  logic        fab4_rx_nack,
  input  logic        fab4_rx_ackvc,
  input  logic        fab4_rx_ackseq,
  output logic        fab4_clk_out,
  output logic [15:0] fab4_tx_data,
  output logic        fab4_tx_valid,
  output logic        fab4_tx_last,
  output logic        fab4_tx_prio,
  output logic        fab4_tx_oe,
  output logic        fab4_tx_arb,
  output logic        fab4_tx_ack,
  output logic        fab4_tx_nack,
  output logic        fab4_tx_ackvc,
  output logic        fab4_tx_ackseq,
  input  logic        fab5_clk_in,
  input  logic [15:0] fab5_rx_data,
  input  logic        fab5_rx_valid,
  input  logic        fab5_rx_last,
  input  logic        fab5_rx_prio,
  input  logic        fab5_rx_arb,
  input  logic        fab5_rx_ack,
  input  logic        fab5_rx_nack,
  input  logic        fab5_rx_ackvc,
  input  logic        fab5_rx_ackseq,
  output logic        fab5_clk_out,
  output logic [15:0] fab5_tx_data,
  output logic        fab5_tx_valid,
  output logic        fab5_tx_last,
  output logic        fab5_tx_prio,
  output logic        fab5_tx_oe,
  output logic        fab5_tx_arb,
  output logic        fab5_tx_ack,
  output logic        fab5_tx_nack,
  output logic        fab5_tx_ackvc,
  output logic        fab5_tx_ackseq,
  input  logic [31:0] loc_in_data,
  input  logic        loc_in_valid,
  input  logic        loc_in_last,
  input  logic        loc_in_prio,
  output logic        loc_in_ready,
  output logic        loc_in_nack,
  output logic [31:0] loc_out_data,
  output logic        loc_out_valid,
  output logic        loc_out_last,
  output logic        loc_out_prio,
  output logic        loc_out_error,
  input  logic        loc_out_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq
);

  // fabric pins as arrays
  logic [5:0]       fab_clk_pin;
  logic [5:0][15:0] fab_rx_data;
  logic [5:0]       fab_rx_valid;
  logic [5:0]       fab_rx_last;
  logic [5:0]       fab_rx_prio;
  logic [5:0]       fab_rx_arb;
  logic [5:0]       fab_rx_ack;
  logic [5:0]       fab_rx_nack;
  logic [5:0]       fab_rx_ackvc;
  logic [5:0]       fab_rx_ackseq;
  logic [5:0]       fab_clk_out;
  logic [5:0][15:0] fab_tx_data;
  logic [5:0]       fab_tx_valid;
  logic [5:0]       fab_tx_last;
  logic [5:0]       fab_tx_prio;
  logic [5:0]       fab_tx_oe;
  logic [5:0]       fab_tx_arb;
  logic [5:0]       fab_tx_ack;
  logic [5:0]       fab_tx_nack;
  logic [5:0]       fab_tx_ackvc;
  logic [5:0]       fab_tx_ackseq;

  assign fab_clk_pin[0] = fab0_clk_in;
  assign fab_rx_data[0] = fab0_rx_data;
  assign fab_rx_valid[0] = fab0_rx_valid;
  assign fab_rx_last[0] = fab0_rx_last;
  assign fab_rx_prio[0] = fab0_rx_prio;
  assign fab_rx_arb[0] = fab0_rx_arb;
  assign fab_rx_ack[0] = fab0_rx_ack;
  assign fab_rx_nack[0] = fab0_rx_nack;
  assign fab_rx_ackvc[0] = fab0_rx_ackvc;
  assign fab_rx_ackseq[0] = fab0_rx_ackseq;
  assign fab0_clk_out = fab_clk_out[0];
  assign fab0_tx_data = fab_tx_data[0];
  assign fab0_tx_valid = fab_tx_valid[0];
  assign fab0_tx_last = fab_tx_last[0];
  assign fab0_tx_prio = fab_tx_prio[0];
  assign fab0_tx_oe = fab_tx_oe[0];
  assign fab0_tx_arb = fab_tx_arb[0];
  assign fab0_tx_ack = fab_tx_ack[0];
  assign fab0_tx_nack = fab_tx_nack[0];
  assign fab0_tx_ackvc = fab_tx_ackvc[0];
  assign fab0_tx_ackseq = fab_tx_ackseq[0];

  assign fab_clk_pin[1] = fab1_clk_in;
  assign fab_rx_data[1] = fab1_rx_data;
  assign fab_rx_valid[1] = fab1_rx_valid;
  assign fab_rx_last[1] = fab1_rx_last;
  assign fab_rx_prio[1] = fab1_rx_prio;
  assign fab_rx_arb[1] = fab1_rx_arb;
  assign fab_rx_ack[1] = fab1_rx_ack;
  assign fab_rx_nack[1] = fab1_rx_nack;
  assign fab_rx_ackvc[1] = fab1_rx_ackvc;
  assign fab_rx_ackseq[1] = fab1_rx_ackseq;
  assign fab1_clk_out = fab_clk_out[1];
  assign fab1_tx_data = fab_tx_data[1];
  assign fab1_tx_valid = fab_tx_valid[1];
  assign fab1_tx_last = fab_tx_last[1];
  assign fab1_tx_prio = fab_tx_prio[1];
  assign fab1_tx_oe = fab_tx_oe[1];
  assign fab1_tx_arb = fab_tx_arb[1];
  assign fab1_tx_ack = fab_tx_ack[1];
  assign fab1_tx_nack = fab_tx_nack[1];
  assign fab1_tx_ackvc = fab_tx_ackvc[1];
  assign fab1_tx_ackseq = fab_tx_ackseq[1];

  assign fab_clk_pin[2] = fab2_clk_in;
  assign fab_rx_data[2] = fab2_rx_data;
  assign fab_rx_valid[2] = fab2_rx_valid;
  assign fab_rx_last[2] = fab2_rx_last;
  assign fab_rx_prio[2] = fab2_rx_prio;
  assign fab_rx_arb[2] = fab2_rx_arb;
  assign fab_rx_ack[2] = fab2_rx_ack;
  assign fab_rx_nack[2] = fab2_rx_nack;
  assign fab_rx_ackvc[2] = fab2_rx_ackvc;
  assign fab_rx_ackseq[2] = fab2_rx_ackseq;
  assign fab2_clk_out = fab_clk_out[2];
  assign fab2_tx_data = fab_tx_data[2];
  assign fab2_tx_valid = fab_tx_valid[2];
  assign fab2_tx_last = fab_tx_last[2];
  assign fab2_tx_prio = fab_tx_prio[2];
  assign fab2_tx_oe = fab_tx_oe[2];
  assign fab2_tx_arb = fab_tx_arb[2];
  assign fab2_tx_ack = fab_tx_ack[2];
  assign fab2_tx_nack = fab_tx_nack[2];
  assign fab2_tx_ackvc = fab_tx_ackvc[2];
  assign fab2_tx_ackseq = fab_tx_ackseq[2];

  assign fab_clk_pin[3] = fab3_clk_in;
  assign fab_rx_data[3] = fab3_rx_data;
  assign fab_rx_valid[3] = fab3_rx_valid;
  assign fab_rx_last[3] = fab3_rx_last;
  assign fab_rx_prio[3] = fab3_rx_prio;
  assign fab_rx_arb[3] = fab3_rx_arb;
  assign fab_rx_ack[3] = fab3_rx_ack;
  assign fab_rx_nack[3] = fab3_rx_nack;
  assign fab_rx_ackvc[3] = fab3_rx_ackvc;
  assign fab_rx_ackseq[3] = fab3_rx_ackseq;
  assign fab3_clk_out = fab_clk_out[3];
  assign fab3_tx_data = fab_tx_data[3];
  assign fab3_tx_valid = fab_tx_valid[3];
  assign fab3_tx_last = fab_tx_last[3];
  assign fab3_tx_prio = fab_tx_prio[3];
  assign fab3_tx_oe = fab_tx_oe[3];
  assign fab3_tx_arb = fab_tx_arb[3];
  assign fab3_tx_ack = fab_tx_ack[3];
  assign fab3_tx_nack = fab_tx_nack[3];
  assign fab3_tx_ackvc = fab_tx_ackvc[3];
  assign fab3_tx_ackseq = fab_tx_ackseq[3];

  assign fab_clk_pin[4] = fab4_clk_in;
  assign fab_rx_data[4] = fab4_rx_data;
  assign fab_rx_valid[4] = fab4_rx_valid;
  assign fab_rx_last[4] = fab4_rx_last;
  assign fab_rx_prio[4] = fab4_rx_prio;
  assign fab_rx_arb[4] = fab4_rx_arb;
  assign fab_rx_ack[4] = fab4_rx_ack;
  assign fab_rx_nack[4] = fab4_rx_nack;
  assign fab_rx_ackvc[4] = fab4_rx_ackvc;
  assign fab_rx_ackseq[4] = fab4_rx_ackseq;
  assign fab4_clk_out = fab_clk_out[4];
  assign fab4_tx_data = fab_tx_data[4];
  assign fab4_tx_valid = fab_tx_valid[4];
  assign fab4_tx_last = fab_tx_last[4];
  assign fab4_tx_prio = fab_tx_prio[4];
  assign fab4_tx_oe = fab_tx_oe[4];
  assign fab4_tx_arb = fab_tx_arb[4];
  assign fab4_tx_ack = fab_tx_ack[4];
  assign fab4_tx_nack = fab_tx_nack[4];
  assign fab4_tx_ackvc = fab_tx_ackvc[4];
  assign fab4_tx_ackseq = fab_tx_ackseq[4];

  assign fab_clk_pin[5] = fab5_clk_in;
  assign fab_rx_data[5] = fab5_rx_data;
  assign fab_rx_valid[5] = fab5_rx_valid;
  assign fab_rx_last[5] = fab5_rx_last;
  assign fab_rx_prio[5] = fab5_rx_prio;
  assign fab_rx_arb[5] = fab5_rx_arb;
  assign fab_rx_ack[5] = fab5_rx_ack;
  assign fab_rx_nack[5] = fab5_rx_nack;
  assign fab_rx_ackvc[5] = fab5_rx_ackvc;
  assign fab_rx_ackseq[5] = fab5_rx_ackseq;
  assign fab5_clk_out = fab_clk_out[5];
  assign fab5_tx_data = fab_tx_data[5];
  assign fab5_tx_valid = fab_tx_valid[5];
  assign fab5_tx_last = fab_tx_last[5];
  assign fab5_tx_prio = fab_tx_prio[5];
  assign fab5_tx_oe = fab_tx_oe[5];
  assign fab5_tx_arb = fab_tx_arb[5];
  assign fab5_tx_ack = fab_tx_ack[5];
  assign fab5_tx_nack = fab_tx_nack[5];
  assign fab5_tx_ackvc = fab_tx_ackvc[5];
  assign fab5_tx_ackseq = fab_tx_ackseq[5];

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // clocks and resets
  logic       core_rst_n;
  logic       tx_clk;
  logic [5:0] rx_clk;
  logic       apb_clk;
  logic       apb_rst_n;

  rtr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (rst_n),
    .rst_n     (core_rst_n)
  );

  // reset copies
  // each large unit releases from its own copy of core_rst_n, so that no reset net crosses the die from
  // one flop. the copies leave reset together, two cycles after core_rst_n. their input is synchronous,
  // so they are named apart from the synchronizers and keep their recovery and removal checks, which
  // holds the divider in step with the frame phase counter of the buffer
  logic       buffer_rst_n;
  logic       counters_rst_n;
  logic       count_rst_n;
  logic       local_rst_n;
  logic       divider_rst_n;
  logic [5:0] port_rst_n;

  rtr_reset_sync u_buffer_rst_copy (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (buffer_rst_n)
  );

  rtr_reset_sync u_counters_rst_copy (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (counters_rst_n)
  );

  rtr_reset_sync u_count_rst_copy (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (count_rst_n)
  );

  rtr_reset_sync u_local_rst_copy (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (local_rst_n)
  );

  rtr_reset_sync u_divider_rst_copy (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (divider_rst_n)
  );

  for (genvar port = 0; port < 6; port++) begin : g_port_rst_copy
    rtr_reset_sync u_port_rst_copy (
      .clk       (core_clk),
      .test_mode (test_mode),
      .arst_n    (core_rst_n),
      .rst_n     (port_rst_n[port])
    );
  end

  rtr_clock_divider u_tx_divider (
    .clk       (core_clk),
    .rst_n     (divider_rst_n),
    .test_mode (test_mode),
    .clk_out   (tx_clk)
  );

  for (genvar port = 0; port < 6; port++) begin : g_rx_clock
    rtr_clock_mux u_rx_clock_mux (
      .functional_clk (fab_clk_pin[port]),
      .test_clk       (core_clk),
      .test_mode      (test_mode),
      .clk_out        (rx_clk[port])
    );
  end

  rtr_clock_mux u_apb_clock_mux (
    .functional_clk (pclk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  rtr_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .test_mode (test_mode),
    .arst_n    (presetn),
    .rst_n     (apb_rst_n)
  );

  // configuration and status
  logic [4:0]  cfg_node_x;
  logic [4:0]  cfg_node_y;
  logic [4:0]  cfg_node_z;
  logic [2:0]  cfg_radius;
  logic [6:0]  cfg_port_enable;
  logic [6:0]  cfg_port_reset_reg;
  logic [6:0]  cfg_port_reset;
  logic [15:0] cfg_wdog_flit;
  logic [15:0] cfg_wdog_answer;
  logic [15:0] cfg_wdog_clock;
  logic [15:0] cfg_age_interval;
  logic [5:0]  link_faulty;
  logic [5:0]  fault_set_link;
  logic [6:0]  ev_pkt_in;
  logic [6:0]  ev_pkt_out;
  logic [6:0]  ev_nack_sent;
  logic [6:0]  ev_crc_err;
  logic [5:0]  ev_wdog;
  logic [5:0]  ev_answer_timeout;
  logic        ev_eject;
  logic        irq_core;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic handshake_rst_n;
  logic apb_running;
  logic fault_irq;

  // the handshake restarts when either side resets. presetn reaches the core half through a synchronizer
  // and clears it at a core clock edge, because an asynchronous clear could cut a register write in part
  rtr_reset_sync u_handshake_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .arst_n    (rst_n),
    .rst_n     (handshake_rst_n)
  );

  rtr_sync #(.WIDTH(1)) u_presetn_sync (
    .clk   (core_clk),
    .rst_n (handshake_rst_n),
    .d     (presetn),
    .q     (apb_running)
  );

  rtr_apb_regs u_apb_regs (
    .pclk            (apb_clk),
    .presetn_sync    (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .core_clk        (core_clk),
    .handshake_rst_n (handshake_rst_n),
    .handshake_clear (!apb_running),
    .fault_irq       (fault_irq),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack)
  );

  rtr_counters u_counters (
    .clk               (core_clk),
    .rst_n             (counters_rst_n),
    .count_rst_n       (count_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .cfg_node_x        (cfg_node_x),
    .cfg_node_y        (cfg_node_y),
    .cfg_node_z        (cfg_node_z),
    .cfg_radius        (cfg_radius),
    .cfg_port_enable   (cfg_port_enable),
    .cfg_port_reset    (cfg_port_reset_reg),
    .cfg_wdog_flit     (cfg_wdog_flit),
    .cfg_wdog_answer   (cfg_wdog_answer),
    .cfg_wdog_clock    (cfg_wdog_clock),
    .cfg_age_interval  (cfg_age_interval),
    .link_faulty       (link_faulty),
    .fault_irq         (fault_irq),
    .fault_set_link    (fault_set_link),
    .ev_pkt_in         (ev_pkt_in),
    .ev_pkt_out        (ev_pkt_out),
    .ev_nack_sent      (ev_nack_sent),
    .ev_crc_err        (ev_crc_err),
    .ev_wdog           (ev_wdog),
    .ev_answer_timeout (ev_answer_timeout),
    .ev_eject          (ev_eject)
  );

  // port control shifts with the chains in test mode, so it may not reset a slice then
  assign cfg_port_reset = cfg_port_reset_reg & {7{~test_mode}};

  // input side of the buffer
  logic [6:0][1:0]       in_claim_req;
  logic [6:0][1:0][14:0] in_claim_sender;
  logic [6:0][1:0][14:0] in_claim_dest;
  logic [6:0][1:0]       in_claim_done;
  logic [6:0][1:0]       in_claim_ok;
  logic [6:0][1:0]       in_word_valid;
  logic [6:0][1:0][31:0] in_word_data;
  logic [6:0][1:0]       in_word_taken;
  logic [6:0][1:0]       in_route_valid;
  logic [6:0][1:0][6:0]  in_route_best;
  logic [6:0][1:0][6:0]  in_route_nofar;
  logic [6:0][1:0]       in_route_fault;
  logic [6:0][1:0]       in_route_eject;
  logic [6:0][1:0]       in_end_valid;
  logic [6:0][1:0]       in_end_good;

  // output side of the buffer
  logic [6:0][1:0]       out_open;
  logic [6:0][1:0]       out_word_ready;
  logic [6:0][1:0]       out_word_valid;
  logic [6:0][1:0][31:0] out_word_data;
  logic [6:0][1:0][5:0]  out_word_index;
  logic [6:0][1:0]       out_word_last;
  logic [6:0][1:0]       out_word_bad;
  logic [6:0][1:0]       out_word_nofar;
  logic [6:0][1:0]       out_word_fault;
  logic [6:0][1:0]       out_ack;
  logic [6:0][1:0]       out_nack;
  logic [6:0]            out_wanted;

  // routing state shared by the ports
  logic [6:0]      slice_in_reset;
  logic [6:0]      port_disabled;
  logic [6:0]      usable;
  logic [6:0]      hint_valid;
  logic [6:0][6:0] hint_best;
  logic [6:0]      route_hint;

  // The mask follows the reset bits rather than the slices, which stay in reset for several cycles
  // after a core reset. A packet routed to a slice that is still in reset waits in the buffer.
  assign usable = cfg_port_enable & ~cfg_port_reset & {1'b1, ~link_faulty} | 7'b100_0000;

  rtr_route_hint u_route_hint (
    .clk        (core_clk),
    .rst_n      (local_rst_n),
    .hint_valid (hint_valid),
    .hint_best  (hint_best),
    .route_hint (route_hint)
  );

  // fabric ports
  for (genvar port = 0; port < 6; port++) begin : g_fabric
    rtr_fabric_port #(
      .PORT (port)
    ) u_port (
      .core_clk          (core_clk),
      .core_rst_n        (port_rst_n[port]),
      .tx_clk            (tx_clk),
      .rx_clk            (rx_clk[port]),
      .test_mode         (test_mode),
      .port_reset        (cfg_port_reset[port]),
      .port_enable       (cfg_port_enable[port]),
      .cfg_node_x        (cfg_node_x),
      .cfg_node_y        (cfg_node_y),
      .cfg_node_z        (cfg_node_z),
      .cfg_radius        (cfg_radius),
      .cfg_wdog_flit     (cfg_wdog_flit),
      .cfg_wdog_answer   (cfg_wdog_answer),
      .cfg_wdog_clock    (cfg_wdog_clock),
      .usable            (usable),
      .link_faulty       (link_faulty[port]),
      .rx_data           (fab_rx_data[port]),
      .rx_valid          (fab_rx_valid[port]),
      .rx_last           (fab_rx_last[port]),
      .rx_prio           (fab_rx_prio[port]),
      .rx_arb            (fab_rx_arb[port]),
      .rx_ack            (fab_rx_ack[port]),
      .rx_nack           (fab_rx_nack[port]),
      .rx_ackvc          (fab_rx_ackvc[port]),
      .rx_ackseq         (fab_rx_ackseq[port]),
      .clk_out           (fab_clk_out[port]),
      .tx_data           (fab_tx_data[port]),
      .tx_valid          (fab_tx_valid[port]),
      .tx_last           (fab_tx_last[port]),
      .tx_prio           (fab_tx_prio[port]),
      .tx_oe             (fab_tx_oe[port]),
      .tx_arb            (fab_tx_arb[port]),
      .tx_ack            (fab_tx_ack[port]),
      .tx_nack           (fab_tx_nack[port]),
      .tx_ackvc          (fab_tx_ackvc[port]),
      .tx_ackseq         (fab_tx_ackseq[port]),
      .in_claim_req      (in_claim_req[port]),
      .in_claim_sender   (in_claim_sender[port]),
      .in_claim_dest     (in_claim_dest[port]),
      .in_claim_done     (in_claim_done[port]),
      .in_claim_ok       (in_claim_ok[port]),
      .in_word_valid     (in_word_valid[port]),
      .in_word_data      (in_word_data[port]),
      .in_word_taken     (in_word_taken[port]),
      .in_route_valid    (in_route_valid[port]),
      .in_route_best     (in_route_best[port]),
      .in_route_nofar    (in_route_nofar[port]),
      .in_route_fault    (in_route_fault[port]),
      .in_route_eject    (in_route_eject[port]),
      .in_end_valid      (in_end_valid[port]),
      .in_end_good       (in_end_good[port]),
      .out_open          (out_open[port]),
      .out_word_ready    (out_word_ready[port]),
      .out_word_valid    (out_word_valid[port]),
      .out_word_data     (out_word_data[port]),
      .out_word_index    (out_word_index[port]),
      .out_word_last     (out_word_last[port]),
      .out_word_bad      (out_word_bad[port]),
      .out_word_nofar    (out_word_nofar[port]),
      .out_word_fault    (out_word_fault[port]),
      .out_ack           (out_ack[port]),
      .out_nack          (out_nack[port]),
      .out_wanted        (out_wanted[port]),
      .route_hint        (route_hint[port]),
      .hint_valid        (hint_valid[port]),
      .hint_best         (hint_best[port]),
      .slice_in_reset    (slice_in_reset[port]),
      .port_disabled     (port_disabled[port]),
      .ev_pkt_in         (ev_pkt_in[port]),
      .ev_nack_sent      (ev_nack_sent[port]),
      .ev_crc_err        (ev_crc_err[port]),
      .ev_wdog           (ev_wdog[port]),
      .ev_answer_timeout (ev_answer_timeout[port]),
      .fault_set_link    (fault_set_link[port])
    );
  end

  // local port
  // a disabled local port reads its packets to the end and drops the words itself, so the buffer
  // does not end its reads
  assign port_disabled[6] = 1'b0;

  rtr_local_port u_local_port (
    .clk             (core_clk),
    .rst_n           (local_rst_n),
    .port_reset      (cfg_port_reset[6]),
    .port_enable     (cfg_port_enable[6]),
    .cfg_node_x      (cfg_node_x),
    .cfg_node_y      (cfg_node_y),
    .cfg_node_z      (cfg_node_z),
    .cfg_radius      (cfg_radius),
    .usable          (usable),
    .loc_in_data     (loc_in_data),
    .loc_in_valid    (loc_in_valid),
    .loc_in_last     (loc_in_last),
    .loc_in_prio     (loc_in_prio),
    .loc_in_ready    (loc_in_ready),
    .loc_in_nack     (loc_in_nack),
    .loc_out_data    (loc_out_data),
    .loc_out_valid   (loc_out_valid),
    .loc_out_last    (loc_out_last),
    .loc_out_prio    (loc_out_prio),
    .loc_out_error   (loc_out_error),
    .loc_out_ready   (loc_out_ready),
    .in_claim_req    (in_claim_req[6]),
    .in_claim_sender (in_claim_sender[6]),
    .in_claim_dest   (in_claim_dest[6]),
    .in_claim_done   (in_claim_done[6]),
    .in_claim_ok     (in_claim_ok[6]),
    .in_word_valid   (in_word_valid[6]),
    .in_word_data    (in_word_data[6]),
    .in_word_taken   (in_word_taken[6]),
    .in_route_valid  (in_route_valid[6]),
    .in_route_best   (in_route_best[6]),
    .in_route_nofar  (in_route_nofar[6]),
    .in_route_fault  (in_route_fault[6]),
    .in_route_eject  (in_route_eject[6]),
    .in_end_valid    (in_end_valid[6]),
    .in_end_good     (in_end_good[6]),
    .out_open        (out_open[6]),
    .out_word_ready  (out_word_ready[6]),
    .out_word_valid  (out_word_valid[6]),
    .out_word_data   (out_word_data[6]),
    .out_word_index  (out_word_index[6]),
    .out_word_last   (out_word_last[6]),
    .out_word_bad    (out_word_bad[6]),
    .out_word_nofar  (out_word_nofar[6]),
    .out_word_fault  (out_word_fault[6]),
    .out_ack         (out_ack[6]),
    .out_nack        (out_nack[6]),
    .hint_valid      (hint_valid[6]),
    .hint_best       (hint_best[6]),
    .slice_in_reset  (slice_in_reset[6]),
    .ev_pkt_in       (ev_pkt_in[6]),
    .ev_nack_sent    (ev_nack_sent[6]),
    .ev_crc_err      (ev_crc_err[6])
  );

  // shared buffer
  rtr_buffer #(
    .SLOTS (SLOTS)
  ) u_buffer (
    .core_clk         (core_clk),
    .rst_n            (buffer_rst_n),
    .cfg_age_interval (cfg_age_interval),
    .port_reset       (slice_in_reset),
    .port_disabled    (port_disabled),
    .in_claim_req     (in_claim_req),
    .in_claim_sender  (in_claim_sender),
    .in_claim_dest    (in_claim_dest),
    .in_claim_done    (in_claim_done),
    .in_claim_ok      (in_claim_ok),
    .in_word_valid    (in_word_valid),
    .in_word_data     (in_word_data),
    .in_word_taken    (in_word_taken),
    .in_route_valid   (in_route_valid),
    .in_route_best    (in_route_best),
    .in_route_nofar   (in_route_nofar),
    .in_route_fault   (in_route_fault),
    .in_route_eject   (in_route_eject),
    .in_end_valid     (in_end_valid),
    .in_end_good      (in_end_good),
    .out_open         (out_open),
    .out_word_ready   (out_word_ready),
    .out_word_valid   (out_word_valid),
    .out_word_data    (out_word_data),
    .out_word_index   (out_word_index),
    .out_word_last    (out_word_last),
    .out_word_bad     (out_word_bad),
    .out_word_nofar   (out_word_nofar),
    .out_word_fault   (out_word_fault),
    .out_ack          (out_ack),
    .out_nack         (out_nack),
    .out_wanted       (out_wanted),
    .frame_phase      (),
    .ev_eject         (ev_eject),
    .ev_pkt_out       (ev_pkt_out)
  );

endmodule
