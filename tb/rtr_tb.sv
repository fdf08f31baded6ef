`timescale 1ns/1ps

module rtr_tb;

  import rtr_bench_packet_pkg::*;
  import rtr_bench_scoreboard_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE_ID = 12'h004;
  localparam logic [11:0] REG_PORT_CTRL = 12'h008;
  localparam logic [11:0] REG_FAULT_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_WDOG_FLIT = 12'h014;
  localparam logic [11:0] REG_WDOG_ANSWER = 12'h018;
  localparam logic [11:0] REG_WDOG_CLOCK = 12'h01C;
  localparam logic [11:0] REG_AGE_INTERVAL = 12'h020;
  localparam logic [11:0] REG_PKT_IN = 12'h100;
  localparam logic [11:0] REG_PKT_OUT = 12'h120;
  localparam logic [11:0] REG_NACK_SENT = 12'h140;
  localparam logic [11:0] REG_CRC_ERR = 12'h160;
  localparam logic [11:0] REG_WDOG_EVENT = 12'h180;
  localparam logic [11:0] REG_EJECT_COUNT = 12'h1A0;

  // clocks and resets
  real period_ns;
  logic core_clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic test_mode = 1'b0;
  longint core_cycle;

  // fabric ports
  logic [5:0] link_clock;
  logic [15:0] rx_data[6];
  logic [5:0] rx_valid;
  logic [5:0] rx_last;
  logic [5:0] rx_prio;
  logic [5:0] rx_arb;
  logic [5:0] rx_ack;
  logic [5:0] rx_nack;
  logic [5:0] rx_ackvc;
  logic [5:0] rx_ackseq;
  logic [5:0] clk_out;
  logic [15:0] tx_data[6];
  logic [5:0] tx_valid;
  logic [5:0] tx_last;
  logic [5:0] tx_prio;
  logic [5:0] tx_oe;
  logic [5:0] tx_arb;
  logic [5:0] tx_ack;
  logic [5:0] tx_nack;
  logic [5:0] tx_ackvc;
  logic [5:0] tx_ackseq;

  // local port
  logic [31:0] loc_in_data;
  logic loc_in_valid;
  logic loc_in_last;
  logic loc_in_prio;
  logic loc_in_ready;
  logic loc_in_nack;
  logic [31:0] loc_out_data;
  logic loc_out_valid;
  logic loc_out_last;
  logic loc_out_prio;
  logic loc_out_error;
  logic loc_out_ready;

  // apb
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [9:0] scan_out;

  // the bench drives the arbitration and flit inputs itself in test mode, where the neighbours are stopped
  logic [5:0] arb_pin;
  logic [5:0] arb_force = 6'h00;
  logic [5:0] arb_value = 6'h00;
  logic [15:0] data_pin[6];
  logic [5:0] valid_pin;
  logic [5:0] last_pin;
  logic [5:0] prio_pin;
  logic [5:0] flit_force = 6'h00;
  logic [18:0] flit_value = '0;

  assign arb_pin = (rx_arb & ~arb_force) | (arb_value & arb_force);

  for (genvar p = 0; p < 6; p++) begin : pin
    assign data_pin[p] = flit_force[p] ? flit_value[15:0] : rx_data[p];
    assign valid_pin[p] = flit_force[p] ? flit_value[16] : rx_valid[p];
    assign last_pin[p] = flit_force[p] ? flit_value[17] : rx_last[p];
    assign prio_pin[p] = flit_force[p] ? flit_value[18] : rx_prio[p];
  end

  rtr_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(10'b0),
    .fab0_clk_in(link_clock[0]),
    .fab0_rx_data(data_pin[0]),
    .fab0_rx_valid(valid_pin[0]),
    .fab0_rx_last(last_pin[0]),
    .fab0_rx_prio(prio_pin[0]),
    .fab0_rx_arb(arb_pin[0]),
    .fab0_rx_ack(rx_ack[0]),
    .fab0_rx_nack(rx_nack[0]),
    .fab0_rx_ackvc(rx_ackvc[0]),
    .fab0_rx_ackseq(rx_ackseq[0]),
    .fab0_clk_out(clk_out[0]),
    .fab0_tx_data(tx_data[0]),
    .fab0_tx_valid(tx_valid[0]),
    .fab0_tx_last(tx_last[0]),
    .fab0_tx_prio(tx_prio[0]),
    .fab0_tx_oe(tx_oe[0]),
    .fab0_tx_arb(tx_arb[0]),
    .fab0_tx_ack(tx_ack[0]),
    .fab0_tx_nack(tx_nack[0]),
    .fab0_tx_ackvc(tx_ackvc[0]),
    .fab0_tx_ackseq(tx_ackseq[0]),
    .fab1_clk_in(link_clock[1]),
    .fab1_rx_data(data_pin[1]),
    .fab1_rx_valid(valid_pin[1]),
    .fab1_rx_last(last_pin[1]),
    .fab1_rx_prio(prio_pin[1]),
    .fab1_rx_arb(arb_pin[1]),
    .fab1_rx_ack(rx_ack[1]),
    .fab1_rx_nack(rx_nack[1]),
    .fab1_rx_ackvc(rx_ackvc[1]),
    .fab1_rx_ackseq(rx_ackseq[1]),
    .fab1_clk_out(clk_out[1]),
    .fab1_tx_data(tx_data[1]),
    .fab1_tx_valid(tx_valid[1]),
    .fab1_tx_last(tx_last[1]),
    .fab1_tx_prio(tx_prio[1]),
    .fab1_tx_oe(tx_oe[1]),
    .fab1_tx_arb(tx_arb[1]),
    .fab1_tx_ack(tx_ack[1]),
    .fab1_tx_nack(tx_nack[1]),
    .fab1_tx_ackvc(tx_ackvc[1]),
    .fab1_tx_ackseq(tx_ackseq[1]),
    .fab2_clk_in(link_clock[2]),
    .fab2_rx_data(data_pin[2]),
    .fab2_rx_valid(valid_pin[2]),
    .fab2_rx_last(last_pin[2]),
    .fab2_rx_prio(prio_pin[2]),
    .fab2_rx_arb(arb_pin[2]),
    .fab2_rx_ack(rx_ack[2]),
    .fab2_rx_nack(rx_nack[2]),
    .fab2_rx_ackvc(rx_ackvc[2]),
    .fab2_rx_ackseq(rx_ackseq[2]),
    .fab2_clk_out(clk_out[2]),
    .fab2_tx_data(tx_data[2]),
    .fab2_tx_valid(tx_valid[2]),
    .fab2_tx_last(tx_last[2]),
    .fab2_tx_prio(tx_prio[2]),
    .fab2_tx_oe(tx_oe[2]),
    .fab2_tx_arb(tx_arb[2]),
    .fab2_tx_ack(tx_ack[2]),
    .fab2_tx_nack(tx_nack[2]),
    .fab2_tx_ackvc(tx_ackvc[2]),
    .fab2_tx_ackseq(tx_ackseq[2]),
    .fab3_clk_in(link_clock[3]),
    .fab3_rx_data(data_pin[3]),
    .fab3_rx_valid(valid_pin[3]),
    .fab3_rx_last(last_pin[3]),
    .fab3_rx_prio(prio_pin[3]),
    .fab3_rx_arb(arb_pin[3]),
    .fab3_rx_ack(rx_ack[3]),
    .fab3_rx_nack(rx_nack[3]),
    .fab3_rx_ackvc(rx_ackvc[3]),
    .fab3_rx_ackseq(rx_ackseq[3]),
    .fab3_clk_out(clk_out[3]),
    .fab3_tx_data(tx_data[3]),
    .fab3_tx_valid(tx_valid[3]),
    .fab3_tx_last(tx_last[3]),
    .fab3_tx_prio(tx_prio[3]),
    .fab3_tx_oe(tx_oe[3]),
    .fab3_tx_arb(tx_arb[3]),
    .fab3_tx_ack(tx_ack[3]),
    .fab3_tx_nack(tx_nack[3]),
    .fab3_tx_ackvc(tx_ackvc[3]),
    .fab3_tx_ackseq(tx_ackseq[3]),
    .fab4_clk_in(link_clock[4]),
    .fab4_rx_data(data_pin[4]),
    .fab4_rx_valid(valid_pin[4]),
    .fab4_rx_last(last_pin[4]),
    .fab4_rx_prio(prio_pin[4]),
    .fab4_rx_arb(arb_pin[4]),
    .fab4_rx_ack(rx_ack[4]),
    .fab4_rx_nack(rx_nack[4]),
    .fab4_rx_ackvc(rx_ackvc[4]),
    .fab4_rx_ackseq(rx_ackseq[4]),
    .fab4_clk_out(clk_out[4]),
    .fab4_tx_data(tx_data[4]),
    .fab4_tx_valid(tx_valid[4]),
    .fab4_tx_last(tx_last[4]),
    .fab4_tx_prio(tx_prio[4]),
    .fab4_tx_oe(tx_oe[4]),
    .fab4_tx_arb(tx_arb[4]),
    .fab4_tx_ack(tx_ack[4]),
    .fab4_tx_nack(tx_nack[4]),
    .fab4_tx_ackvc(tx_ackvc[4]),
    .fab4_tx_ackseq(tx_ackseq[4]),
    .fab5_clk_in(link_clock[5]),
    .fab5_rx_data(data_pin[5]),
    .fab5_rx_valid(valid_pin[5]),
    .fab5_rx_last(last_pin[5]),
    .fab5_rx_prio(prio_pin[5]),
    .fab5_rx_arb(arb_pin[5]),
    .fab5_rx_ack(rx_ack[5]),
    .fab5_rx_nack(rx_nack[5]),
    .fab5_rx_ackvc(rx_ackvc[5]),
    .fab5_rx_ackseq(rx_ackseq[5]),
    .fab5_clk_out(clk_out[5]),
    .fab5_tx_data(tx_data[5]),
    .fab5_tx_valid(tx_valid[5]),
    .fab5_tx_last(tx_last[5]),
    .fab5_tx_prio(tx_prio[5]),
    .fab5_tx_oe(tx_oe[5]),
    .fab5_tx_arb(tx_arb[5]),
    .fab5_tx_ack(tx_ack[5]),
    .fab5_tx_nack(tx_nack[5]),
    .fab5_tx_ackvc(tx_ackvc[5]),
    .fab5_tx_ackseq(tx_ackseq[5]),
    .loc_in_data(loc_in_data),
    .loc_in_valid(loc_in_valid),
    .loc_in_last(loc_in_last),
    .loc_in_prio(loc_in_prio),
    .loc_in_ready(loc_in_ready),
    .loc_in_nack(loc_in_nack),
    .loc_out_data(loc_out_data),
    .loc_out_valid(loc_out_valid),
    .loc_out_last(loc_out_last),
    .loc_out_prio(loc_out_prio),
    .loc_out_error(loc_out_error),
    .loc_out_ready(loc_out_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_out(scan_out)
  );

  // neighbours: ports 0 to 2 face requesters, 3 to 5 face owners
  for (genvar p = 0; p < 6; p++) begin : link
    rtr_link_model #(
      .PORT(p),
      .OWNER(p >= 3),
      .PPM(p == 0 ? 90.0 : p == 1 ? -60.0 : p == 2 ? 35.0 : p == 3 ? -100.0 : p == 4 ? 100.0 : -20.0),
      .PHASE_NS(p == 0 ? 0.4 : p == 1 ? 3.1 : p == 2 ? 6.7 : p == 3 ? 9.2 : p == 4 ? 11.9 : 13.6),
      .LAUNCH_NS(p == 0 ? 2.5 : p == 1 ? 3.5 : p == 2 ? 4.5 : p == 3 ? 5.5 : p == 4 ? 6.5 : 7.0)
    ) u_model (
      .clock(link_clock[p]),
      .data(rx_data[p]),
      .valid(rx_valid[p]),
      .last(rx_last[p]),
      .prio(rx_prio[p]),
      .arb(rx_arb[p]),
      .ack(rx_ack[p]),
      .nack(rx_nack[p]),
      .ackvc(rx_ackvc[p]),
      .ackseq(rx_ackseq[p]),
      .peer_clock(clk_out[p]),
      .peer_data(tx_data[p]),
      .peer_valid(tx_valid[p]),
      .peer_last(tx_last[p]),
      .peer_prio(tx_prio[p]),
      .peer_oe(tx_oe[p]),
      .peer_arb(tx_arb[p]),
      .peer_ack(tx_ack[p]),
      .peer_nack(tx_nack[p]),
      .peer_ackvc(tx_ackvc[p]),
      .peer_ackseq(tx_ackseq[p])
    );
  end

  rtr_host_model u_host (
    .clock(core_clk),
    .rst_n(rst_n),
    .in_data(loc_in_data),
    .in_valid(loc_in_valid),
    .in_last(loc_in_last),
    .in_prio(loc_in_prio),
    .in_ready(loc_in_ready),
    .in_nack(loc_in_nack),
    .out_data(loc_out_data),
    .out_valid(loc_out_valid),
    .out_last(loc_out_last),
    .out_prio(loc_out_prio),
    .out_error(loc_out_error),
    .out_ready(loc_out_ready)
  );

  // in test mode the slave runs on the core clock, and so does the master
  logic apb_master_clock;
  assign apb_master_clock = test_mode ? core_clk : pclk;

  rtr_apb_master u_apb (
    .pclk(apb_master_clock),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    core_period_ns = period_ns;
    core_clk = 1'b0;
    core_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_cycle++;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #10.0 pclk = ~pclk;
  end

  // every output is known and the fabric is quiet while the core is in reset
  always @(negedge core_clk)
    if (!rst_n && core_cycle > 2) begin
      if (tx_valid != 6'b0 || tx_ack != 6'b0 || tx_nack != 6'b0 || tx_oe != 6'b0 || tx_arb != 6'b0)
        fail_once("fabric during reset", $sformatf("fabric outputs active during core reset (valid %b oe %b arb %b ack %b nack %b)",
                                                   tx_valid, tx_oe, tx_arb, tx_ack, tx_nack));
    end

  // the divider is held in core reset, so the forwarded clocks stop
  logic [5:0] clk_out_held;
  int reset_cycles;

  always @(negedge core_clk) begin
    if (rst_n || test_mode)
      reset_cycles = 0;
    else begin
      if (reset_cycles > 2 && !test_mode && clk_out != clk_out_held)
        fail_once("forwarded clock in reset", $sformatf("forwarded clocks toggle during core reset (%b, then %b)", clk_out_held, clk_out));
      clk_out_held = clk_out;
      reset_cycles++;
    end
  end

  // rise of REQUEST on the requester ports
  real request_rise_ns[6];

  for (genvar p = 3; p < 6; p++) begin : request_watch
    always @(posedge tx_arb[p])
      request_rise_ns[p] = $realtime;
  end

  // utility tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // tests post register accesses here, so that each call site stays small
  bit apb_pending;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_answer_rdata;
  int apb_answer_status;
  int apb_answer_waits;

  initial
    apb_pending = 1'b0;

  always begin
    wait (apb_pending);
    u_apb.access(apb_request_write, apb_request_address, apb_request_wdata, apb_answer_rdata, apb_answer_status,
                 apb_answer_waits);
    if (apb_answer_status == 3)
      fail($sformatf("APB access to %h got no pready", apb_request_address));
    else if (apb_answer_status == 0 && (apb_answer_waits < 2 || apb_answer_waits > 9))
      fail($sformatf("APB access to %h took %0d wait states, expected 2 to 9", apb_request_address, apb_answer_waits));
    apb_pending = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int status);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_answer_rdata;
    status = apb_answer_status;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int status;
    apb_access(1'b1, address, wdata, rdata, status);
    if (status != 0)
      fail($sformatf("APB write of %h to %h ended with status %0d", wdata, address, status));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    int status;
    apb_access(1'b0, address, 32'h0, rdata, status);
    if (status != 0)
      fail($sformatf("APB read of %h ended with status %0d", address, status));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, rdata, expected, mask));
  endtask

  task automatic set_port_ctrl(input logic [31:0] value);
    apb_write(REG_PORT_CTRL, value);
    usable = {1'b1, value[5:0] & ~value[13:8]};
  endtask

  function automatic bench_packet packet_to(input int vc, input logic [14:0] destination, input int length,
                                            input int credits = 0, input int hop_limit = 31,
                                            input bit eject = 0, input bit suspect = 0);
    return make_packet(new_tag(), vc, destination, random_node(5), length, credits, hop_limit, eject, suspect);
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < 7; p++)
      if (model_busy[p])
        return 0;
    return senders_busy() == 0 && outstanding() == 0;
  endfunction

  task automatic drain(input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit_cycles) begin
      wait_cycles(16);
      waited += 16;
    end
    if (!all_idle())
      drain_failed(what, limit_cycles);
    wait_cycles(24);
  endtask

  task automatic pause_senders(input bit value);
    for (int p = 0; p < 7; p++)
      sender_pause[p] = value;
  endtask

  task automatic clear_counters();
    for (int p = 0; p < 7; p++) begin
      apb_write(REG_PKT_IN + 12'(4 * p), 32'h0);
      apb_write(REG_PKT_OUT + 12'(4 * p), 32'h0);
      apb_write(REG_NACK_SENT + 12'(4 * p), 32'h0);
      apb_write(REG_CRC_ERR + 12'(4 * p), 32'h0);
    end
  endtask

  // call only once the traffic has drained, because EJECT_COUNT moves when the host takes a last word. the
  // scoreboard counts a good packet that the host took as an exception when its destination is not NODE_ID
  // or word 1 has eject set
  task automatic expect_ejects(input int expected, input string what);
    logic [31:0] value;
    if (exceptions != expected)
      fail($sformatf("%s: the host took %0d exception packets, expected %0d", what, exceptions, expected));
    apb_expect(REG_EJECT_COUNT, exceptions, 32'hFFFF, $sformatf("%s: EJECT_COUNT against the exception packets the host took", what));
    if (expected == 0) begin
      apb_read(REG_FAULT_STATUS, value);
      if (value[16])
        fail($sformatf("%s: FAULT_STATUS %h has the eject bit, but no exception packet was sent", what, value));
    end
  endtask

  task automatic core_reset_sequence();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    presetn = 1'b1;
    wait_cycles(13);
    #1.0;
    rst_n = 1'b1;
    monitors_armed = 1'b1;

    // requester ports take one empty turn after reset, and flits sent before it are dropped
    wait_cycles(100);
  endtask

  // sustained traffic, every port busy in one direction
  task automatic test_workload();
    int count;
    real interval;
    real worst;
    int worst_port;
    logic [31:0] value;
    count = 16;
    check_order = 1;
    pause_senders(1'b1);
    for (int i = 0; i < count; i++) begin
      send(0, packet_to(0, node_beyond(3, 2), 40));
      send(1, packet_to(0, node_beyond(4, 2), 40));
      send(2, packet_to(0, pack_node(0, 0, 0), 40));
      send(LOCAL, packet_to(0, node_beyond(5, 2), 40));
    end
    pause_senders(1'b0);
    drain(count * 160 * 2 + 2000, "workload");

    worst = 0.0;
    worst_port = -1;
    for (int index = 0; index < 8; index++) begin
      if (index >= 0 && index < 8) begin
        interval = mean_interval(index, 3);
        if (interval < 0.0)
          fail($sformatf("workload: port index %0d saw %0d packet starts, too few to measure", index, starts[index].size()));
        else begin
          note($sformatf("workload: index %0d (0-5 fabric, 6 local in, 7 local out) mean interval %0.2f cycles over %0d packets",
                         index, interval, starts[index].size() - 3));
          if (interval > worst) begin
            worst = interval;
            worst_port = index;
          end
        end
      end
    end
    $display("FIGURE cycles_per_packet %0.2f", worst);
    if (worst > 161.0)
      fail($sformatf("workload: index %0d takes %0.2f cycles per 40-word packet, above 160 plus idle flits", worst_port, worst));

    for (int p = 0; p < 3; p++)
      apb_expect(REG_PKT_IN + 12'(4 * p), count, 32'hFFFF, $sformatf("PKT_IN[%0d]", p));
    apb_expect(REG_PKT_IN + 12'(4 * LOCAL), count, 32'hFFFF, "PKT_IN[6]");
    for (int p = 3; p < 7; p++)
      apb_expect(REG_PKT_OUT + 12'(4 * p), count, 32'hFFFF, $sformatf("PKT_OUT[%0d]", p));
    for (int p = 0; p < 7; p++) begin
      apb_expect(REG_NACK_SENT + 12'(4 * p), 0, 32'hFFFF, $sformatf("NACK_SENT[%0d]", p));
      apb_expect(REG_CRC_ERR + 12'(4 * p), 0, 32'hFFFF, $sformatf("CRC_ERR[%0d]", p));
    end
    for (int p = 0; p < 6; p++)
      apb_expect(REG_WDOG_EVENT + 12'(4 * p), 0, 32'hFFFF, $sformatf("WDOG_EVENT[%0d]", p));
    apb_read(REG_FAULT_STATUS, value);
    if (value != 0)
      fail($sformatf("workload: FAULT_STATUS %h after clean traffic", value));
    expect_ejects(0, "workload");
  endtask

  // first flit in to first flit out, one packet at a time
  task automatic test_latency();
    // owner outputs, requester outputs, then requester to requester
    int pairs_in[18] = '{3, 4, 5, 4, 5, 3, 0, 1, 2, 1, 2, 0, 5, 3, 4, 4, 5, 3};
    int pairs_out[18] = '{0, 1, 2, 0, 1, 2, 3, 4, 5, 3, 4, 5, 3, 4, 5, 3, 4, 5};
    real worst[2];
    real cycles;
    bench_packet packet;
    packet_record record;
    worst[0] = 0.0;
    worst[1] = 0.0;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 18; i++) begin
        packet = packet_to(round, node_beyond(pairs_out[i], 2), 8);
        wait_cycles(1 + int'($urandom % 8));
        if (pairs_out[i] >= 3) begin
          // the neighbour must hold the channel, or the packet would need no REQUEST
          if (tx_arb[pairs_out[i]] || tx_oe[pairs_out[i]] || rx_arb[pairs_out[i]])
            fail($sformatf("latency: output %0d not idle before packet %0d (REQUEST %b, oe %b, GRANT %b)", pairs_out[i],
                           packet.tag, tx_arb[pairs_out[i]], tx_oe[pairs_out[i]], rx_arb[pairs_out[i]]));
          request_rise_ns[pairs_out[i]] = -1.0;
        end
        send(pairs_in[i], packet);
        drain(800, "latency");
        wait_cycles(40);
        record = records[packet.tag];
        if (record.first_out_ns < 0.0 || record.first_in_ns < 0.0) begin
          fail($sformatf("latency: packet %0d from %0d to %0d was not measured", packet.tag, pairs_in[i], pairs_out[i]));
          continue;
        end
        // a requester output asks for the channel from the route hint of flit 0, by cycle 11 at worst phases
        if (pairs_out[i] >= 3) begin
          cycles = (request_rise_ns[pairs_out[i]] - record.first_in_ns) / period_ns;
          note($sformatf("latency: %0d to %0d, channel %0d: REQUEST after %0.2f cycles", pairs_in[i], pairs_out[i], round, cycles));
          if (request_rise_ns[pairs_out[i]] < record.first_in_ns)
            fail($sformatf("latency: output %0d raised no REQUEST for packet %0d", pairs_out[i], packet.tag));
          else if (cycles > 11.0)
            fail($sformatf("latency: output %0d raised REQUEST %0.2f cycles after flit 0 of packet %0d arrived, limit 11",
                           pairs_out[i], cycles, packet.tag));
        end
        if (record.exit_port != pairs_out[i])
          fail($sformatf("latency: packet %0d left on %0d, expected %0d", packet.tag, record.exit_port, pairs_out[i]));
        cycles = (record.first_out_ns - record.first_in_ns) / period_ns;
        note($sformatf("latency: %0d to %0d, channel %0d: %0.2f cycles", pairs_in[i], pairs_out[i], round, cycles));
        if (cycles > worst[pairs_out[i] >= 3])
          worst[pairs_out[i] >= 3] = cycles;
      end

    // later banks: the lowest slots are held by packets for a stalled host, so each measured packet
    // claims a slot further on and is read at the writer's heels in another bank. the fillers come
    // from three links, whose claims fall on different phases, so every phase fills
    host_ready_percent = 0;
    for (int step = 0; step < 7; step++) begin
      for (int i = 0; i < 4; i++)
        send(i < 3 ? i + 3 : LOCAL, make_packet(new_tag(), int'(i == 3), pack_node(0, 0, 0), pack_node(step - 3, i - 2, 5 - step - i), 8));
      for (int waited = 0; waited < 400 && sendq[3][0].size() + sendq[4][0].size() + sendq[5][0].size() + sendq[LOCAL][1].size() > 0; waited += 8)
        wait_cycles(8);
      wait_cycles(80);
      for (int k = 0; k < 6; k++) begin
        int i;
        int vc;
        // the first twelve pairs only
        i = (6 * step + k) % 12;
        vc = int'(k == 5);
        packet = packet_to(vc, node_beyond(pairs_out[i], 2), 8);
        wait_cycles(1 + int'($urandom % 8));
        send(pairs_in[i], packet);
        for (int waited = 0; waited < 800 && records[packet.tag].delivered == 0; waited += 8)
          wait_cycles(8);
        wait_cycles(40);
        record = records[packet.tag];
        if (record.first_out_ns < 0.0 || record.first_in_ns < 0.0) begin
          fail($sformatf("latency: packet %0d from %0d to %0d behind %0d held slots was not measured",
                         packet.tag, pairs_in[i], pairs_out[i], 4 * (step + 1)));
          continue;
        end
        cycles = (record.first_out_ns - record.first_in_ns) / period_ns;
        note($sformatf("latency: %0d to %0d, channel %0d, %0d slots held: %0.2f cycles", pairs_in[i], pairs_out[i],
                       vc, 4 * (step + 1), cycles));
        if (cycles > worst[pairs_out[i] >= 3])
          worst[pairs_out[i] >= 3] = cycles;
      end
    end
    host_ready_percent = 100;
    drain(4000, "latency, held slots released");
    expect_ejects(0, "latency");

    note($sformatf("latency: worst %0.2f cycles through owner outputs, %0.2f through requester outputs", worst[0], worst[1]));
    $display("FIGURE latency_cycles %0.2f", worst[0] > worst[1] ? worst[0] : worst[1]);
    for (int s = 0; s < 2; s++)
      if (worst[s] > 24.0)
        fail($sformatf("latency: %0.2f cycles through %s outputs, limit 24", worst[s], s == 1 ? "requester" : "owner"));
  endtask

  // priority packets inside normal ones
  task automatic test_priority();
    bench_packet normal;
    bench_packet urgent;

    // fabric input, after word 0 and after word 1
    normal = packet_to(0, node_beyond(0, 2), 40);
    normal.embed = packet_to(1, node_beyond(1, 2), 8);
    normal.embed_after = 0;
    send(3, normal);
    normal = packet_to(0, node_beyond(2, 2), 40);
    normal.embed = packet_to(1, pack_node(0, 0, 0), 8);
    normal.embed_after = 1;
    send(4, normal);
    drain(2000, "priority on a fabric input");

    // fabric outputs, owner and requester side
    send(5, packet_to(0, node_beyond(1, 2), 40));
    send(0, packet_to(0, node_beyond(4, 2), 40));
    wait_cycles(70);
    send(3, packet_to(1, node_beyond(1, 2), 8));
    send(2, packet_to(1, node_beyond(4, 2), 8));
    drain(2000, "priority on fabric outputs");
    if (interleaves[1] == 0)
      fail("priority: no priority packet interleaved into the normal packet leaving output 1");
    if (interleaves[4] == 0)
      fail("priority: no priority packet interleaved into the normal packet leaving output 4");

    // local egress
    send(3, packet_to(0, pack_node(0, 0, 0), 40));
    wait_cycles(70);
    send(4, packet_to(1, pack_node(0, 0, 0), 8));
    drain(2000, "priority on the local output");
    if (interleaves[LOCAL] == 0)
      fail("priority: no priority packet interleaved into the normal packet leaving the local port");

    // host stalls a priority packet while the normal channel is empty
    host_ready_percent = 0;
    send(5, packet_to(1, pack_node(0, 0, 0), 40));
    wait_cycles(300);
    host_ready_percent = 100;
    drain(2000, "priority to a stalled host");

    // local ingress, after word 0 and after word 1
    normal = packet_to(0, node_beyond(2, 2), 40);
    normal.embed = packet_to(1, node_beyond(0, 2), 8);
    normal.embed_after = 0;
    send(LOCAL, normal);
    normal = packet_to(0, node_beyond(5, 2), 40);
    normal.embed = packet_to(1, node_beyond(3, 2), 10);
    normal.embed_after = 1;
    send(LOCAL, normal);
    drain(2000, "priority on the local input");

    // every copy a neighbour acknowledged is counted once on its output
    for (int p = 0; p < 6; p++)
      apb_expect(REG_PKT_OUT + 12'(4 * p), delivered_count[p], 32'hFFFF, $sformatf("PKT_OUT[%0d] against the acknowledged copies", p));
    expect_ejects(0, "priority");
  endtask

  function automatic logic [14:0] random_destination();
    int pick;
    pick = int'($urandom % 9);
    if (pick < 6)
      return node_beyond(pick, 2);
    if (pick == 6)
      return pack_node(0, 0, 0);
    return random_node(5);
  endfunction

  // allocator and bank contention
  task automatic test_contention();
    bench_packet packet;
    bench_packet first;
    bench_packet second;
    packet_record record;
    logic [14:0] sender;
    logic [31:0] value;
    real cycles;
    int first_tag;
    int passed;
    int passed_most;

    // every input at once
    pause_senders(1'b1);
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 5; i++) begin
        packet = packet_to(int'(i == 2), random_destination(), 8 + int'($urandom % 17), int'($urandom % 3));
        send(p, packet);
      end
    pause_senders(1'b0);
    drain(6000, "contention, simultaneous requests");

    // buffer loaded with normal packets held by slow answers, then priority packets
    for (int p = 0; p < 6; p++)
      answer_hold[p] = 60;
    pause_senders(1'b1);
    for (int p = 0; p < 6; p++)
      for (int i = 0; i < 5; i++)
        send(p, packet_to(0, node_beyond((p + 3 + i % 2) % 6, 2), 40));
    for (int i = 0; i < 5; i++)
      send(LOCAL, packet_to(0, node_beyond(i, 2), 40));
    pause_senders(1'b0);
    wait_cycles(400);
    for (int p = 3; p < 6; p++) begin
      // the half-duplex link carries nothing of ours while the neighbour sends, so its packet in progress is let finish first
      sender_pause[p - 3] = 1'b1;
      wait_cycles(250);
      packet = packet_to(1, node_beyond(p - 3, 2), 8);
      send(p, packet);
      wait_cycles(300);
      sender_pause[p - 3] = 1'b0;
      record = records[packet.tag];
      if (record.first_out_ns < 0.0)
        fail($sformatf("contention: priority packet %0d from %0d not out after 300 cycles of load", packet.tag, p));
      else begin
        cycles = (record.first_out_ns - record.first_in_ns) / period_ns;
        note($sformatf("contention: priority packet under load, %0d to %0d in %0.2f cycles", p, p - 3, cycles));
        if (cycles > 28.0)
          fail($sformatf("contention: priority packet %0d took %0.2f cycles to output %0d under normal load", packet.tag, cycles, p - 3));
      end
    end
    for (int p = 0; p < 6; p++)
      answer_hold[p] = 0;
    drain(12000, "contention, loaded buffer");

    // same sender and destination on two inputs two cycles apart, both best paths free
    sender = random_node(5);
    first = make_packet(new_tag(), 0, pack_node(2, -1, -1), sender, 16);
    second = make_packet(new_tag(), 0, pack_node(2, -1, -1), sender, 16);
    for (int p = 0; p < 7; p++)
      early_nacks_seen[p] = 0;
    sender_pause[3] = 1'b1;
    sender_pause[4] = 1'b1;
    send(3, first);
    send(4, second);
    @(posedge link_clock[3]);
    sender_pause[3] = 1'b0;
    wait_cycles(2);
    sender_pause[4] = 1'b0;
    drain(2000, "contention, same sender and destination");
    if (records[first.tag].nacked != 0 || records[second.tag].nacked != 0)
      fail("contention: packet with the sender and destination of an unstalled packet was refused");

    // a stalled slot refuses its sender and destination
    apb_write(REG_WDOG_ANSWER, 32'd400);
    silent[1] = 2;
    send(3, packet_to(0, node_beyond(1, 2), 8));
    send(3, packet_to(0, node_beyond(1, 2), 8));
    wait_cycles(120);
    sender = random_node(5);
    first = make_packet(new_tag(), 0, node_beyond(1, 2), sender, 16);
    second = make_packet(new_tag(), 0, node_beyond(1, 2), sender, 16);
    send(4, first);
    wait_cycles(80);
    send(5, second);
    drain(4000, "contention, stalled slot");
    if (records[second.tag].nacked == 0)
      fail("contention: packet matching a stalled slot's sender and destination was not refused");
    if (records[first.tag].first_out_ns > records[second.tag].first_out_ns)
      fail("contention: packet of a stalled slot was overtaken by a later one of the same sender and destination");
    apb_read(REG_FAULT_STATUS, value);
    if (!value[9])
      fail($sformatf("contention: FAULT_STATUS %h lacks the answer timeout of output 1", value));
    apb_write(REG_FAULT_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_WDOG_ANSWER, 32'd1024);

    // every slot filled behind outputs 3 and 5, whose answers are held, then drained through them
    answer_hold[3] = -1;
    answer_hold[5] = -1;
    pause_senders(1'b1);
    for (int i = 0; i < 7; i++)
      for (int p = 0; p < 7; p++)
        if (p != 3 && p != 5)
          send(p, packet_to(0, node_beyond(3, 2), 8));
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 5; p++)
        send(p, packet_to(1, node_beyond(5, 2), 8));
    pause_senders(1'b0);
    wait_cycles(500);
    answer_hold[3] = 0;
    answer_hold[5] = 0;
    drain(8000, "contention, every slot held");

    // Every fabric input sends a burst to the host, which keeps the buffer full. The local
    // output serves its waiting slots in round-robin order, so no packet is passed by more
    // than about two rounds of the other normal slots.
    first_tag = next_tag;
    pause_senders(1'b1);
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < 6; p++)
        send(p, packet_to(0, pack_node(0, 0, 0), 8));
    pause_senders(1'b0);
    drain(30000, "contention, host flooded");
    passed_most = 0;
    for (int tag = first_tag; tag < next_tag; tag++) begin
      if (records[tag].nacked != 0 || records[tag].first_out_ns < 0.0)
        continue;
      passed = 0;
      for (int other = first_tag; other < next_tag; other++)
        if (records[other].first_in_ns > records[tag].first_in_ns && records[other].first_out_ns >= 0.0
            && records[other].first_out_ns < records[tag].first_out_ns)
          passed++;
      if (passed > passed_most)
        passed_most = passed;
    end
    note($sformatf("contention: host flooded, a packet passed by at most %0d later ones", passed_most));
    if (passed_most > 64)
      fail($sformatf("contention: a packet to the host was passed by %0d later ones", passed_most));
    expect_ejects(0, "contention");
  endtask

  // a neighbour stops in mid-packet, or never answers
  task automatic test_neighbour_reset();
    bench_packet packet;
    logic [31:0] value;
    apb_write(REG_WDOG_FLIT, 32'd64);
    apb_write(REG_WDOG_ANSWER, 32'd300);
    clear_counters();

    // stop at word 20, cut through to a fabric output
    packet = packet_to(0, node_beyond(3, 2), 40);
    packet.truncate_after = 20;
    send(0, packet);
    wait_cycles(600);
    apb_expect(REG_CRC_ERR, 1, 32'hFFFF, "CRC_ERR[0] after a stopped packet");
    apb_expect(REG_WDOG_EVENT, 1, 32'hFFFF, "WDOG_EVENT[0] after a stopped packet");
    if (bad_delivered[3] != 1)
      fail($sformatf("neighbour_reset: output 3 delivered %0d closed copies of the stopped packet, expected 1", bad_delivered[3]));
    send(0, packet_to(0, node_beyond(3, 2), 8));
    drain(1000, "neighbour_reset, after the stop on port 0");

    // stop at word 20, cut through to the local port
    packet = packet_to(0, pack_node(0, 0, 0), 40);
    packet.truncate_after = 20;
    send(4, packet);
    wait_cycles(600);
    apb_expect(REG_CRC_ERR + 12'd16, 1, 32'hFFFF, "CRC_ERR[4] after a stopped packet");
    if (bad_delivered[LOCAL] != 1)
      fail($sformatf("neighbour_reset: local output delivered %0d closed copies of the stopped packet, expected 1", bad_delivered[LOCAL]));
    send(4, packet_to(0, pack_node(0, 0, 0), 8));
    drain(1000, "neighbour_reset, after the stop on port 4");

    // a priority packet stops at word 5, to a fabric output and to the local port
    packet = packet_to(1, node_beyond(3, 2), 16);
    packet.truncate_after = 5;
    send(0, packet);
    packet = packet_to(1, pack_node(0, 0, 0), 16);
    packet.truncate_after = 5;
    send(4, packet);
    wait_cycles(400);
    apb_expect(REG_CRC_ERR, 2, 32'hFFFF, "CRC_ERR[0] after a stopped priority packet");
    apb_expect(REG_CRC_ERR + 12'd16, 2, 32'hFFFF, "CRC_ERR[4] after a stopped priority packet");
    if (bad_delivered[3] != 2 || bad_delivered[LOCAL] != 2)
      fail($sformatf("neighbour_reset: outputs 3 and 6 delivered %0d and %0d closed copies in all, expected 2 each",
                     bad_delivered[3], bad_delivered[LOCAL]));
    send(0, packet_to(1, node_beyond(3, 2), 8));
    send(4, packet_to(1, pack_node(0, 0, 0), 8));
    drain(1000, "neighbour_reset, after the priority stops");

    // the other four links stop in mid-packet at once, with senders of their own so that none is refused
    for (int p = 1; p < 6; p++)
      if (p != 4) begin
        packet = make_packet(new_tag(), 0, pack_node(0, 0, 0), pack_node(p - 3, 1, 2 - p), 24);
        packet.truncate_after = 9;
        send(p, packet);
      end
    wait_cycles(500);
    for (int p = 1; p < 6; p++)
      if (p != 4) begin
        apb_expect(REG_CRC_ERR + 12'(4 * p), 1, 32'hFFFF, $sformatf("CRC_ERR[%0d] after a stopped packet", p));
        send(p, packet_to(0, pack_node(0, 0, 0), 8));
      end
    for (int p = 0; p < 6; p++)
      apb_expect(REG_WDOG_EVENT + 12'(4 * p), p == 0 || p == 4 ? 2 : 1, 32'hFFFF, $sformatf("WDOG_EVENT[%0d] after the stopped packets", p));
    drain(2000, "neighbour_reset, after the stops on links 1, 2, 3 and 5");

    // answer lost on a requester output and on an owner output
    silent[5] = 1;
    send(1, packet_to(0, node_beyond(5, 2), 8));
    silent[2] = 1;
    send(4, packet_to(0, node_beyond(2, 2), 8));
    drain(3000, "neighbour_reset, lost answers");
    apb_read(REG_FAULT_STATUS, value);
    if (!value[13] || !value[10])
      fail($sformatf("neighbour_reset: FAULT_STATUS %h lacks the answer timeouts of outputs 2 and 5", value));
    apb_expect(REG_PKT_OUT + 12'd20, 1, 32'hFFFF, "PKT_OUT[5] after a replay");
    apb_expect(REG_PKT_OUT + 12'd8, 1, 32'hFFFF, "PKT_OUT[2] after a replay");
    apb_read(REG_WDOG_EVENT + 12'd20, value);
    if (value[15:0] == 0)
      fail("neighbour_reset: WDOG_EVENT[5] did not count the answer timeout");
    if (delivered_count[5] != 1 || delivered_count[2] != 1)
      fail("neighbour_reset: replayed packets were not delivered once each");

    // the oldest of two packets loses its answer and times out, so the second, whose own answer was
    // ignored, is sent again at once
    for (int vc = 0; vc < 2; vc++) begin
      bench_packet second;
      silent[2] = 1;
      send(4, packet_to(vc, node_beyond(2, 2), 8));
      second = packet_to(vc, node_beyond(2, 2), 8);
      send(4, second);
      records[second.tag].may_duplicate = 1;
      drain(3000, "neighbour_reset, second packet after a lost answer");
      for (int i = 0; i < 60 && records[second.tag].delivered < 2; i++)
        wait_cycles(8);
      drain(1000, "neighbour_reset, second packet sent again");
      if (records[second.tag].delivered != 2)
        fail($sformatf("neighbour_reset: channel %0d packet %0d behind a lost answer was acknowledged %0d times, expected 2 (sent again)",
                       vc, second.tag, records[second.tag].delivered));
    end

    neighbour_clock_loss();
  endtask

  // neighbour 5 is reset with both channels open on its link, so its forwarded clock stops for longer than
  // WDOG_CLOCK. the flit timeout is set far longer, so only the clock loss can close the packets
  task automatic neighbour_clock_loss();
    bench_packet packet;
    bench_packet urgent;
    bench_packet others[$];
    logic [31:0] value;
    int routed_around;
    int delivered_before;

    apb_write(REG_WDOG_FLIT, 32'd2000);
    apb_write(REG_WDOG_CLOCK, 32'd64);
    apb_write(REG_FAULT_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'h20);
    apb_write(REG_WDOG_EVENT + 12'd20, 32'h0);
    clear_counters();
    for (int p = 0; p < 7; p++)
      bad_delivered[p] = 0;

    packet = packet_to(0, node_beyond(2, 2), 40);
    urgent = packet_to(1, pack_node(0, 0, 0), 16);
    packet.embed = urgent;
    packet.embed_after = 3;
    send(5, packet);
    while (records[packet.tag].copies == 0)
      wait_cycles(1);
    wait_cycles(40);
    if (records[urgent.tag].copies == 0)
      fail("neighbour_reset: the priority packet inside the packet from link 5 had not started");
    records[packet.tag].may_cut = 1;
    records[urgent.tag].may_cut = 1;

    // a neighbour in reset stops driving, and the pads hold valid low
    clock_run[5] = 1'b0;
    flit_value = '0;
    flit_force[5] = 1'b1;
    resync_request[5] = 1'b1;

    // nothing is closed or flagged before the timeout
    wait_cycles(30);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5])
      fail($sformatf("neighbour_reset: FAULT_STATUS %h flags link 5 about 40 cycles into a clock stop, with WDOG_CLOCK at 64", value));
    if (bad_delivered[2] != 0 || bad_delivered[LOCAL] != 0)
      fail("neighbour_reset: a packet from link 5 was closed before its clock-loss timeout");

    wait_cycles(60);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5:0] != 6'h20)
      fail($sformatf("neighbour_reset: FAULT_STATUS %h about 100 cycles into a clock stop of link 5, expected link 5 alone", value));
    usable[5] = 1'b0;
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1)
      fail("neighbour_reset: irq low with link 5 faulty and enabled");
    wait_cycles(100);
    if (bad_delivered[2] != 1)
      fail($sformatf("neighbour_reset: output 2 delivered %0d closed copies of the packet from the stopped link 5, expected 1",
                     bad_delivered[2]));
    if (bad_delivered[LOCAL] != 1)
      fail($sformatf("neighbour_reset: local output delivered %0d closed copies of the priority packet from the stopped link 5, expected 1",
                     bad_delivered[LOCAL]));
    apb_expect(REG_CRC_ERR + 12'd20, 2, 32'hFFFF, "CRC_ERR[5] after a clock loss closed both channels");
    apb_expect(REG_WDOG_EVENT + 12'd20, 1, 32'hFFFF, "WDOG_EVENT[5] after one clock loss that closed both channels");

    // the other links and the host keep working, and traffic for link 5 takes the fault rule
    routed_around = fault_routes;
    others.push_back(packet_to(0, node_beyond(3, 2), 8));
    send(0, others[$]);
    others.push_back(packet_to(0, node_beyond(1, 2), 16));
    send(3, others[$]);
    others.push_back(packet_to(1, pack_node(0, 0, 0), 8));
    send(4, others[$]);
    others.push_back(packet_to(0, node_beyond(4, 2), 8));
    send(LOCAL, others[$]);
    others.push_back(packet_to(0, node_beyond(5, 2), 8));
    send(1, others[$]);
    for (int waited = 0; waited < 1500; waited += 8) begin
      int left;
      left = 0;
      foreach (others[i])
        left += records[others[i].tag].delivered == 0;
      if (left == 0)
        break;
      wait_cycles(8);
    end
    foreach (others[i])
      if (records[others[i].tag].delivered != 1)
        fail($sformatf("neighbour_reset: packet %0d from %0d delivered %0d times while link 5 was stopped, expected 1",
                       others[i].tag, records[others[i].tag].source, records[others[i].tag].delivered));
    if (fault_routes == routed_around)
      fail("neighbour_reset: no packet took the fault rule around the stopped link 5");
    for (int p = 0; p < 5; p++)
      apb_expect(REG_CRC_ERR + 12'(4 * p), 0, 32'hFFFF, $sformatf("CRC_ERR[%0d] while link 5 was stopped", p));
    apb_read(REG_FAULT_STATUS, value);
    if (value[5:0] != 6'h20)
      fail($sformatf("neighbour_reset: FAULT_STATUS %h while link 5 was stopped, expected link 5 alone", value));

    // a clock that stays stopped is one loss, so a bit cleared meanwhile stays clear
    apb_write(REG_FAULT_STATUS, 32'h20);
    wait_cycles(100);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5])
      fail($sformatf("neighbour_reset: FAULT_STATUS %h flags link 5 again after the bit was cleared, with its clock still stopped", value));
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("neighbour_reset: irq high after the fault of link 5 was cleared, with its clock still stopped");

    // the neighbour leaves reset at a packet boundary and sends both packets again
    clock_run[5] = 1'b1;
    @(posedge link_clock[5]);
    #8.0;
    flit_force[5] = 1'b0;
    wait_cycles(40);
    apb_write(REG_FAULT_STATUS, 32'h20);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5])
      fail("neighbour_reset: link 5 still faulty after its clock returned and the status was cleared");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("neighbour_reset: irq high after the fault of link 5 was cleared");
    usable[5] = 1'b1;
    delivered_before = delivered_count[5];
    send(0, packet_to(0, node_beyond(5, 2), 8));
    send(5, packet_to(0, node_beyond(0, 2), 8));
    drain(3000, "neighbour_reset, link 5 back");
    if (records[packet.tag].delivered != 1 || records[urgent.tag].delivered != 1)
      fail($sformatf("neighbour_reset: packets cut by the clock stop of link 5 were delivered %0d and %0d times after it returned, expected 1 each",
                     records[packet.tag].delivered, records[urgent.tag].delivered));
    if (delivered_count[5] != delivered_before + 1)
      fail("neighbour_reset: output 5 carried nothing after its clock returned");
    apb_expect(REG_WDOG_EVENT + 12'd20, 1, 32'hFFFF, "WDOG_EVENT[5] after the clock of link 5 returned");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_WDOG_FLIT, 32'd64);
  endtask

  // crc and length errors
  task automatic test_crc_error();
    bench_packet packet;
    logic [31:0] value;
    clear_counters();

    // bad crc once, to the local port and to a fabric output
    packet = packet_to(0, pack_node(0, 0, 0), 40);
    packet.corrupt_copies = 1;
    send(3, packet);
    packet = packet_to(0, node_beyond(0, 2), 40);
    packet.corrupt_copies = 1;
    send(4, packet);
    drain(3000, "crc_error, bad crc");
    if (bad_delivered[LOCAL] != 1)
      fail($sformatf("crc_error: local output delivered %0d flagged copies, expected 1", bad_delivered[LOCAL]));

    // early nack downstream, then the input crc fails
    early_nack[1] = 1;
    packet = packet_to(0, node_beyond(1, 2), 40);
    packet.corrupt_copies = 1;
    send(5, packet);
    drain(3000, "crc_error, early nack then bad crc");

    // length errors, from links and from the host
    packet = packet_to(0, node_beyond(2, 2), 24);
    set_length_field(packet, 20);
    send(3, packet);
    packet = packet_to(0, node_beyond(3, 2), 16);
    set_length_field(packet, 45);
    send(4, packet);
    packet = packet_to(0, pack_node(0, 0, 0), 8);
    set_length_field(packet, 5);
    send(5, packet);
    packet = packet_to(0, node_beyond(4, 2), 16);
    set_length_field(packet, 12);
    send(LOCAL, packet);
    drain(3000, "crc_error, length errors");

    for (int p = 3; p < 6; p++) begin
      apb_expect(REG_CRC_ERR + 12'(4 * p), 2, 32'hFFFF, $sformatf("CRC_ERR[%0d]", p));
      apb_read(REG_NACK_SENT + 12'(4 * p), value);
      if (value[15:0] < 2)
        fail($sformatf("crc_error: NACK_SENT[%0d] is %0d, expected at least 2", p, value[15:0]));
    end
    apb_expect(REG_CRC_ERR + 12'(4 * LOCAL), 1, 32'hFFFF, "CRC_ERR[6]");
    for (int p = 3; p < 6; p++)
      if (late_nacks_seen[p] < 2)
        fail($sformatf("crc_error: input %0d sent %0d late nacks, expected 2", p, late_nacks_seen[p]));

    // a fragment refused by a disabled input lends nothing to the next packet of that input
    for (int round = 0; round < 2; round++) begin
      set_port_ctrl(round == 0 ? 32'h0000_0079 : 32'h0000_0046);
      for (int p = 0; p < 6; p++)
        if ((p == 1 || p == 2) == (round == 0)) begin
          packet = packet_to(0, node_beyond(round == 0 ? 0 : (p + 1) % 6, 2), 8);
          void'(packet.words.pop_back());
          while (packet.words.size() > 2)
            void'(packet.words.pop_back());
          packet.bad_length = 1;
          send(p, packet);
        end
      wait_cycles(120);
      set_port_ctrl(32'h0000_007F);
      for (int p = 0; p < 6; p++)
        if ((p == 1 || p == 2) == (round == 0))
          send(p, packet_to(0, node_beyond(round == 0 ? 4 : (p + 3) % 6, 2), 8));
      drain(3000, "crc_error, packet after a refused fragment");
    end
  endtask

  // full buffers for a neighbour that refuses everything
  task automatic test_deadlock();
    int count;
    int at_local;
    logic [31:0] value;
    apb_write(REG_AGE_INTERVAL, 32'd16);
    apb_write(REG_IRQ_ENABLE, 32'h1_0000);
    nack_all[3] = 1'b1;
    age_eject = 1'b1;
    count = 0;
    pause_senders(1'b1);
    for (int i = 0; i < 8; i++)
      for (int p = 0; p < 7; p++)
        if (p != 3) begin
          send(p, packet_to(0, node_beyond(3, 2), 8));
          count++;
        end
    pause_senders(1'b0);
    drain(20000, "deadlock");
    at_local = delivered_count[LOCAL];
    if (at_local != count)
      fail($sformatf("deadlock: %0d of %0d packets left through the local port", at_local, count));
    if (early_nacks_seen[0] + early_nacks_seen[1] + early_nacks_seen[2] + early_nacks_seen[4] + early_nacks_seen[5] == 0)
      fail("deadlock: the buffer never refused a packet, so it was never full");
    apb_expect(REG_EJECT_COUNT, count, 32'hFFFF, "EJECT_COUNT");
    apb_read(REG_FAULT_STATUS, value);
    if (!value[16])
      fail($sformatf("deadlock: FAULT_STATUS %h lacks the eject event", value));
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1)
      fail("deadlock: irq low with the eject event enabled");
    apb_write(REG_FAULT_STATUS, 32'h1_0000);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("deadlock: irq still high after the eject event was cleared");

    nack_all[3] = 1'b0;
    age_eject = 1'b0;
    apb_write(REG_AGE_INTERVAL, 32'd4096);
    for (int i = 0; i < 4; i++)
      send(i == 3 ? 5 : i, packet_to(0, node_beyond(3, 2), 8));
    drain(2000, "deadlock, after recovery");
    if (delivered_count[3] != 4)
      fail($sformatf("deadlock: output 3 delivered %0d packets after recovery, expected 4", delivered_count[3]));
  endtask

  // port reset of an input and of an output in mid-packet
  task automatic test_port_reset();
    bench_packet packet;
    bench_packet next;
    int seen_grant;
    clear_counters();

    // input port 1, mid-packet
    packet = packet_to(0, node_beyond(4, 2), 40);
    send(1, packet);
    while (records[packet.tag].copies == 0)
      wait_cycles(1);
    wait_cycles(60);
    records[packet.tag].may_cut = 1;
    records[packet.tag].may_duplicate = 1;
    expect_silence[1] = 1'b1;
    apb_write(REG_PORT_CTRL, 32'h0000_027F);
    usable = 7'h7D;
    resync_request[1] = 1'b1;
    seen_grant = 0;
    send(1, packet_to(0, node_beyond(4, 2), 8));
    repeat (40) begin
      @(posedge core_clk);
      seen_grant += tx_arb[1];
    end
    if (seen_grant != 0)
      fail("port_reset: port 1 raised GRANT while in port reset");
    next = packet_to(0, node_beyond(4, 2), 8);
    apb_write(REG_PORT_CTRL, 32'h0000_007F);
    usable = 7'h7F;
    send(1, next);
    drain(6000, "port_reset, input");
    apb_expect(REG_CRC_ERR + 12'd4, 0, 32'hFFFF, "CRC_ERR[1] after a port reset mid-packet, which is not counted");
    expect_silence[1] = 1'b0;

    // output port 4, mid-packet
    packet = packet_to(0, node_beyond(4, 2), 40);
    send(2, packet);
    while (records[packet.tag].first_out_ns < 0.0)
      wait_cycles(1);
    wait_cycles(60);
    mark_output_reset();
    expect_silence[4] = 1'b1;
    apb_write(REG_PORT_CTRL, 32'h0000_107F);
    usable = 7'h6F;
    resync_request[4] = 1'b1;
    repeat (40) begin
      @(posedge core_clk);
      if (tx_oe[4] || tx_valid[4] || tx_arb[4])
        fail("port_reset: output 4 drove the link while in port reset");
    end
    next = packet_to(0, node_beyond(1, 2), 8);
    apb_write(REG_PORT_CTRL, 32'h0000_007F);
    usable = 7'h7F;
    send(4, next);
    drain(6000, "port_reset, output");
    if (records[packet.tag].delivered != 1)
      fail($sformatf("port_reset: packet cut by the output reset was delivered %0d times", records[packet.tag].delivered));

    clock_loss_after_port_reset();
  endtask

  // flits as the fabric output pins carry them, kept only while a test watches
  bit watch_flits = 1'b0;
  logic [17:0] flits_seen[6][$];

  for (genvar p = 0; p < 6; p++) begin : flit_watch
    always @(posedge clk_out[p])
      if (watch_flits && tx_valid[p])
        flits_seen[p].push_back({tx_last[p], tx_prio[p], tx_data[p]});
  end

  function automatic int flits_of(input int port, input int vc);
    int count;
    count = 0;
    foreach (flits_seen[port][i])
      count += int'(flits_seen[port][i][16] == vc[0]);
    return count;
  endfunction

  // the neighbour's flit watchdog closes a copy that a disable cut short
  task automatic close_cut_copy(input int port);
    for (int v = 0; v < 2; v++)
      case (port)
        0: begin
          link[0].u_model.rx_words[v].delete();
          link[0].u_model.rx_half[v] = 1'b0;
          link[0].u_model.rx_seq_known[v] = 1'b0;
        end
        1: begin
          link[1].u_model.rx_words[v].delete();
          link[1].u_model.rx_half[v] = 1'b0;
          link[1].u_model.rx_seq_known[v] = 1'b0;
        end
        2: begin
          link[2].u_model.rx_words[v].delete();
          link[2].u_model.rx_half[v] = 1'b0;
          link[2].u_model.rx_seq_known[v] = 1'b0;
        end
        3: begin
          link[3].u_model.rx_words[v].delete();
          link[3].u_model.rx_half[v] = 1'b0;
          link[3].u_model.rx_seq_known[v] = 1'b0;
        end
        4: begin
          link[4].u_model.rx_words[v].delete();
          link[4].u_model.rx_half[v] = 1'b0;
          link[4].u_model.rx_seq_known[v] = 1'b0;
        end
        default: begin
          link[5].u_model.rx_words[v].delete();
          link[5].u_model.rx_half[v] = 1'b0;
          link[5].u_model.rx_seq_known[v] = 1'b0;
        end
      endcase
  endtask

  // The output is disabled while it sends the packet, or about when the packet is granted to it, and enabled
  // again after off_cycles. The first flit that it sends after the enable must start word 0 of a replay, and
  // the packet is delivered once.
  task automatic disable_output(input int source, input int port, input bench_packet packet, input int start_words,
                                input real delay_ns, input int off_cycles, output int words_before);
    int waited;
    watch_flits = 1'b1;
    flits_seen[port].delete();
    send(source, packet);
    if (start_words > 0)
      for (waited = 0; waited < 600 && flits_of(port, packet.vc) < 2 * start_words; waited++)
        @(posedge core_clk);
    else
      while (records[packet.tag].copies == 0)
        @(posedge core_clk);
    #(delay_ns);
    set_port_ctrl(32'h0000_007F & ~(32'h1 << port));
    wait_cycles(off_cycles);
    words_before = flits_of(port, packet.vc) / 2;
    close_cut_copy(port);
    flits_seen[port].delete();
    set_port_ctrl(32'h0000_007F);
    for (waited = 0; waited < 2000 && records[packet.tag].delivered == 0; waited += 8)
      wait_cycles(8);
    if (flits_seen[port].size() > 0 && flits_seen[port][0] != {1'b0, 1'(packet.vc), packet.words[0][15:0]})
      fail($sformatf("disable_cut: output %0d sent flit %h (prio %0d) first after its enable, not word 0 of packet %0d, so the read cut by the disable went on",
                     port, flits_seen[port][0][15:0], flits_seen[port][0][16], packet.tag));
    if (records[packet.tag].delivered != 1)
      fail($sformatf("disable_cut: packet %0d through output %0d, disabled after %0d words, was delivered %0d times",
                     packet.tag, port, words_before, records[packet.tag].delivered));
    watch_flits = 1'b0;
  endtask

  // Clearing the enable bit of an output ends the read of its packet, both when words have left and when
  // the grant meets the disable. The delay of the disable after the first flit of the packet grows in steps
  // that are finer than the bank schedule, so that one step lands in the cycle of the grant.
  task automatic test_disable_cut();
    bench_packet packet;
    int words;
    int held;

    apb_write(REG_WDOG_FLIT, 32'd64);
    for (int round = 0; round < 2; round++) begin
      int port;
      port = round == 0 ? 1 : 4;
      packet = packet_to(round, node_beyond(port, 2), 40);
      disable_output((port + 3) % 6, port, packet, 8, 0.0, 150 + 50 * round, words);
      if (words < 5 || words > 25)
        fail($sformatf("disable_cut: output %0d was disabled after %0d words of packet %0d, expected 5 to 25", port, words, packet.tag));
      drain(2000, "disable_cut, words sent");
    end

    held = 0;
    for (int step = 8; step < 24; step++) begin
      packet = packet_to(0, node_beyond(1, 2), 8);
      disable_output(4, 1, packet, 0, 2.3 * step, 160, words);
      held += int'(words == 0 && records[packet.tag].exit_port == 1);
      drain(2000, "disable_cut, grant in the disable");
    end
    if (held == 0)
      fail("disable_cut: no packet routed to output 1 waited over its disable, so the disable never met the grant");
    apb_write(REG_WDOG_FLIT, 32'd256);
  endtask

  // A disable of an output flushes its window one entry a cycle, while the transmit side stops at its next
  // tx update, so the last flit of a packet that the flush has already taken out of the window may still be
  // sent. That flit marks no entry: the packets sent after the enable, from word 0, are accepted once each
  // and no answer timeout is counted, though the flush lasts longer than WDOG_ANSWER. The flush comes at
  // delays that grow in steps finer than a core cycle, from 14 flits before the end of the packet (an
  // 8-word packet alone, or a 40-word packet with a second one from the host queued behind it), so that
  // it meets the last flit before, in and after the cycle in which it is sent. In this bench the second
  // packet's word 0 reaches the output only in the first cycle of the flush, so the flush of two entries
  // checks the same rules without meeting the last flit with an entry left. A port reset holds the
  // transmit half in reset before its flush starts; its rounds check the same rules across the same delays.
  function automatic string flush_kind(input bit port_reset, input bit queued);
    string kind;
    kind = "disable";
    if (port_reset)
      kind = "port reset";
    if (queued)
      kind = {kind, ", a second packet queued"};
    return kind;
  endfunction

  task automatic flush_last_flit_round(input int port, input int vc, input bit port_reset, input bit queued,
                                       input real delay_ns, inout int whole, inout int cut);
    bench_packet first;
    bench_packet second;
    bench_packet next;
    logic [31:0] value;
    int source;
    int last_flits;
    int length;
    int start_flit;
    string round;

    source = (port + 3) % 6;
    length = queued ? 40 : 8;
    start_flit = 2 * length - 14;
    round = $sformatf("output %0d, channel %0d, %s, %0.1f ns after flit %0d of %0d", port, vc, flush_kind(port_reset, queued),
                      delay_ns, start_flit, 2 * length);
    apb_write(REG_WDOG_EVENT + 12'(4 * port), 32'h0);
    apb_write(REG_FAULT_STATUS, 32'h3F3F);
    watch_flits = 1'b1;
    flits_seen[port].delete();
    first = packet_to(vc, node_beyond(port, 2), length);
    send(source, first);
    records[first.tag].may_cut = 1;
    records[first.tag].may_duplicate = 1;
    // the second packet comes from the host once the first has started, so that it waits in the buffer for
    // the output and reaches it before the first has been sent
    for (int waited = 0; waited < 800 && flits_of(port, vc) < 2; waited++)
      @(posedge core_clk);
    if (queued) begin
      second = packet_to(vc, node_beyond(port, 2), 8);
      send(LOCAL, second);
      records[second.tag].may_cut = 1;
      records[second.tag].may_duplicate = 1;
    end
    for (int waited = 0; waited < 800 && flits_of(port, vc) < start_flit; waited++)
      @(posedge core_clk);
    if (flits_of(port, vc) < start_flit) begin
      fail($sformatf("flush_last_flit: %s: the packet did not start on its output", round));
      watch_flits = 1'b0;
      return;
    end
    #(delay_ns);
    if (port_reset) begin
      // a port reset drops tx_oe in whatever cycle it lands (Specification, Resets, port reset), so the closing
      // idle flit that the link monitor asks of a side that stops driving is not asked here
      relaxed_until_ns = $realtime + 40.0 * period_ns;
      expect_silence[port] = 1'b1;
      set_port_ctrl(32'h0000_007F | (32'h100 << port));
      resync_request[port] = 1'b1;
    end else begin
      set_port_ctrl(32'h0000_007F & ~(32'h1 << port));
    end
    wait_cycles(300);
    last_flits = 0;
    foreach (flits_seen[port][i])
      last_flits += int'(flits_seen[port][i][17] && flits_seen[port][i][16] == vc[0]);
    whole += int'(last_flits > 0);
    cut += int'(last_flits == 0);
    watch_flits = 1'b0;
    if (!port_reset)
      close_cut_copy(port);
    set_port_ctrl(32'h0000_007F);
    drain(4000, $sformatf("flush_last_flit, %s", round));
    expect_silence[port] = 1'b0;

    next = packet_to(vc, node_beyond(port, 2), 8);
    send(source, next);
    drain(4000, $sformatf("flush_last_flit, %s, next packet", round));
    if (records[next.tag].delivered != 1)
      fail($sformatf("flush_last_flit: %s: the next packet of the channel was delivered %0d times", round,
                     records[next.tag].delivered));
    if (records[first.tag].delivered > 1 + int'(last_flits > 0 || port_reset))
      fail($sformatf("flush_last_flit: %s: the flushed packet was delivered %0d times, %0s", round,
                     records[first.tag].delivered, last_flits > 0 ? "once whole before the flush" : "cut by the flush"));
    apb_read(REG_FAULT_STATUS, value);
    if (value[8 + port])
      fail($sformatf("flush_last_flit: %s: FAULT_STATUS[%0d] set, an answer timeout after the flush", round, 8 + port));
    apb_expect(REG_WDOG_EVENT + 12'(4 * port), 0, 32'hFFFF,
               $sformatf("flush_last_flit: %s: WDOG_EVENT[%0d], answer timeouts after the flush", round, port));
  endtask

  task automatic test_flush_last_flit();
    // requester outputs 3 and 4 and owner output 1; on output 3 also with a second packet queued behind the
    // first, so that the flush takes two entries
    int ports[6] = '{3, 3, 4, 1, 3, 1};
    int vcs[6] = '{0, 1, 1, 1, 0, 1};
    bit resets[6] = '{0, 0, 0, 0, 1, 1};
    bit queue[6] = '{0, 1, 0, 0, 0, 0};
    int whole;
    int cut;
    apb_write(REG_WDOG_FLIT, 32'd64);
    apb_write(REG_WDOG_ANSWER, 32'd128);
    for (int variant = 0; variant < 6; variant++) begin
      int port;
      int vc;
      bit port_reset;
      bit queued;
      port = ports[variant];
      vc = vcs[variant];
      port_reset = resets[variant];
      queued = queue[variant];
      whole = 0;
      cut = 0;
      for (int step = 0; step < 40; step++)
        flush_last_flit_round(port, vc, port_reset, queued, 95.0 + 1.5 * step, whole, cut);
      note($sformatf("flush_last_flit: output %0d, channel %0d, %s: last flit sent before the end of the flush in %0d of 40 steps",
                     port, vc, flush_kind(port_reset, queued), whole));
      if (whole == 0 || cut == 0)
        fail($sformatf("flush_last_flit: output %0d, channel %0d: the flush came %s the last flit in every step, so it never met it",
                       port, vc, whole == 0 ? "before" : "after"));
    end
    apb_write(REG_WDOG_ANSWER, 32'd1024);
    apb_write(REG_WDOG_FLIT, 32'd256);
  endtask

  // A port reset of input source lands about when word 0 of packet has been written and its slot granted to
  // output port, so the slot can end bad holding one word. A copy of that word alone is its crc word, the
  // inverted crc of no words, 0xFFFFFFFF.
  task automatic bad_copy_round(input int source, input int port, input int vc, input real delay_ns,
                                inout int short_copies);
    bench_packet packet;
    logic [31:0] word;
    packet = packet_to(vc, node_beyond(port, 2), 24);
    watch_flits = 1'b1;
    flits_seen[port].delete();
    send(source, packet);
    while (records[packet.tag].copies == 0)
      @(posedge core_clk);
    #(delay_ns);
    records[packet.tag].may_cut = 1;
    records[packet.tag].may_duplicate = 1;
    expect_silence[source] = 1'b1;
    set_port_ctrl(32'h0000_007F | (32'h100 << source));
    resync_request[source] = 1'b1;
    wait_cycles(40);
    set_port_ctrl(32'h0000_007F);
    drain(3000, "bad_copy_crc");
    expect_silence[source] = 1'b0;
    watch_flits = 1'b0;
    if (flits_seen[port].size() < 2 || !flits_seen[port][1][17])
      return;
    short_copies++;
    word = {flits_seen[port][1][15:0], flits_seen[port][0][15:0]};
    if (word != 32'hFFFF_FFFF)
      fail($sformatf("bad_copy_crc: output %0d sent a bad copy of word 0 alone on channel %0d with crc word %h, expected FFFFFFFF, the inverted crc of no words",
                     port, vc, word));
  endtask

  // a packet on the same output and channel first leaves its crc state behind
  task automatic test_bad_copy_crc();
    int short_copies;
    apb_write(REG_WDOG_FLIT, 32'd64);
    sender_timeout_cycles[3] = 150;
    for (int vc = 0; vc < 2; vc++) begin
      send(5, packet_to(vc, node_beyond(1, 2), 16));
      drain(1000, "bad_copy_crc, packet before");
      short_copies = 0;
      for (int step = 0; step < 6; step++)
        bad_copy_round(3, 1, vc, 18.4 + 4.6 * step, short_copies);
      note($sformatf("bad_copy_crc: %0d of 6 port resets of input 3 left a copy of one word on output 1, channel %0d", short_copies, vc));
      if (short_copies == 0)
        fail($sformatf("bad_copy_crc: no port reset of input 3 left a copy of one word on output 1, channel %0d", vc));
    end
    sender_timeout_cycles[3] = 600;
    apb_write(REG_WDOG_FLIT, 32'd256);
  endtask

  // links 3 and 4 leave one port reset with their clocks stopped, so both watchdogs start in the same cycle
  // and mark both links in the same cycle. the interval grows by one cycle a round, which moves the marks
  // across the sampling points of the status reads
  task automatic clock_loss_after_port_reset();
    logic [31:0] value;
    bit marked;

    drain(3000, "port_reset, before the clock stops");
    for (int p = 3; p < 5; p++) begin
      clock_run[p] = 1'b0;
      flit_value = '0;
      flit_force[p] = 1'b1;
      expect_silence[p] = 1'b1;
    end

    for (int interval = 16; interval < 80; interval++) begin
      apb_write(REG_WDOG_CLOCK, 32'(interval));
      set_port_ctrl(32'h0000_187F);
      resync_request[3] = 1'b1;
      resync_request[4] = 1'b1;
      apb_write(REG_FAULT_STATUS, 32'h18);
      apb_read(REG_FAULT_STATUS, value);
      if (value[4:3] != 2'b00)
        fail($sformatf("port_reset: FAULT_STATUS %h flags links 3 or 4 while both ports are in reset", value));
      set_port_ctrl(32'h0000_007F);
      usable[4:3] = 2'b00;
      marked = 1'b0;
      for (int reads = 0; reads < 40 && !marked; reads++) begin
        apb_read(REG_FAULT_STATUS, value);
        if (value[3] != value[4])
          fail($sformatf("port_reset: FAULT_STATUS %h after a port reset of links 3 and 4 with their clocks stopped, WDOG_CLOCK %0d, expected both links or neither",
                         value, interval));
        marked = value[3] && value[4];
      end
      if (!marked)
        fail($sformatf("port_reset: links 3 and 4 not marked faulty after a port reset with their clocks stopped, WDOG_CLOCK %0d", interval));
    end

    // both links come back and carry traffic
    for (int p = 3; p < 5; p++) begin
      clock_run[p] = 1'b1;
      @(posedge link_clock[p]);
      #8.0;
      flit_force[p] = 1'b0;
    end
    wait_cycles(40);
    apb_write(REG_WDOG_CLOCK, 32'd64);
    apb_write(REG_FAULT_STATUS, 32'h18);
    apb_read(REG_FAULT_STATUS, value);
    if (value[4:3] != 2'b00)
      fail($sformatf("port_reset: FAULT_STATUS %h after the clocks of links 3 and 4 returned and the status was cleared", value));
    usable[4:3] = 2'b11;
    send(3, packet_to(0, node_beyond(0, 2), 8));
    send(4, packet_to(0, node_beyond(1, 2), 8));
    send(0, packet_to(0, node_beyond(3, 2), 8));
    send(1, packet_to(0, node_beyond(4, 2), 8));
    drain(3000, "port_reset, links 3 and 4 back");
    for (int p = 3; p < 5; p++)
      expect_silence[p] = 1'b0;
  endtask

  // owner ports 0 to 2 after a reset with REQUEST at 1
  real owner_grant_ns[3];
  bit owner_request_fell[3];
  real owner_flit_ns[3];
  real tx_rise_ns;

  always @(negedge clk_out[3])
    tx_rise_ns = $realtime;

  // the link model schedules its edges from next_edge_ns, so a delay added there moves every later edge
  task automatic set_link_phase(input int port, input real phase_ns);
    real link_rise_ns;
    real delay_ns;
    @(posedge link_clock[port]);
    link_rise_ns = $realtime;
    #0.1;
    delay_ns = phase_ns - (link_rise_ns + 15.0 - tx_rise_ns);
    delay_ns = delay_ns - 15.0 * $floor(delay_ns / 15.0);
    case (port)
      0: link[0].u_model.next_edge_ns += delay_ns;
      1: link[1].u_model.next_edge_ns += delay_ns;
      2: link[2].u_model.next_edge_ns += delay_ns;
      default: fail($sformatf("owner_reset_grant: link %0d is not an owner port's link", port));
    endcase
  endtask

  // pclk and tx_clk line up every 60 ns, so a write started on a pclk edge 0, 5 or 10 ns after a tx edge
  // reaches the port at either tx phase
  task automatic align_write(input int offset_class);
    do
      @(posedge pclk);
    while (int'($floor(($realtime - tx_rise_ns) / 5.0)) != offset_class);
  endtask

  // first rise of GRANT on ports 0 to 2, whether REQUEST had been low for 15 ns before it, and the last
  // valid flit before it
  task automatic watch_owner_grants(input int cycles);
    bit granted[3];
    int low_samples[3];
    for (int p = 0; p < 3; p++) begin
      granted[p] = tx_arb[p];
      low_samples[p] = 0;
      owner_grant_ns[p] = -1.0;
      owner_request_fell[p] = 1'b0;
      owner_flit_ns[p] = $realtime;
    end
    repeat (cycles) begin
      @(posedge core_clk);
      #1.0;
      for (int p = 0; p < 3; p++) begin
        if (owner_grant_ns[p] < 0.0) begin
          if (tx_arb[p] && !granted[p])
            owner_grant_ns[p] = $realtime;
          if (valid_pin[p])
            owner_flit_ns[p] = $realtime;
          low_samples[p] = arb_pin[p] ? 0 : low_samples[p] + 1;
          if (low_samples[p] >= 3)
            owner_request_fell[p] = 1'b1;
        end
        granted[p] = tx_arb[p];
      end
    end
  endtask

  // resets ports 0 to 2 and watches their GRANT from the clearing write on
  task automatic pulse_owner_resets(input int offset_class, input int cycles, output real release_ns);
    set_port_ctrl(32'h0000_077F);
    align_write(offset_class);
    release_ns = $realtime;
    fork
      set_port_ctrl(32'h0000_007F);
      watch_owner_grants(cycles);
    join
  endtask

  // the neighbour has a 40-word packet under way and goes on sending it through the reset
  task automatic owner_reset_sending(input int round);
    bench_packet packet[3];
    real phase_ns[3];
    real release_ns;
    for (int p = 0; p < 3; p++) begin
      phase_ns[p] = 2.5 * real'((3 * round + p) % 6);
      set_link_phase(p, phase_ns[p]);
      sender_timeout_cycles[p] = 300;
    end
    for (int p = 0; p < 3; p++) begin
      packet[p] = packet_to(0, pack_node(0, 0, 0), 40);
      send(p, packet[p]);
    end
    for (int waited = 0; waited < 200; waited++) begin
      if (records[packet[0].tag].copies > 0 && records[packet[1].tag].copies > 0 && records[packet[2].tag].copies > 0)
        break;
      wait_cycles(1);
    end
    wait_cycles(24);
    for (int p = 0; p < 3; p++) begin
      if (!tx_arb[p] || records[packet[p].tag].copies == 0)
        fail($sformatf("owner_reset_grant: link %0d had not started its packet under GRANT before the port reset", p));
      reset_happened(p, 1'b0);
      expect_silence[p] = 1'b1;
    end

    pulse_owner_resets(round % 3, 300, release_ns);
    for (int p = 0; p < 3; p++) begin
      if (owner_grant_ns[p] < 0.0)
        note($sformatf("owner_reset_grant: port %0d, link phase %0.1f ns, packet going on: no GRANT in 300 cycles", p, phase_ns[p]));
      else
        note($sformatf("owner_reset_grant: port %0d, link phase %0.1f ns, packet going on: GRANT %0.1f cycles after the clearing write, REQUEST low before it %0d",
                       p, phase_ns[p], (owner_grant_ns[p] - release_ns) / period_ns, owner_request_fell[p]));
      if (owner_grant_ns[p] >= 0.0 && !owner_request_fell[p] && owner_grant_ns[p] - owner_flit_ns[p] < 240.0 * period_ns)
        fail($sformatf("owner_reset_grant: owner port %0d raised GRANT %0.1f cycles after its port reset (link phase %0.1f ns) with REQUEST at 1 throughout and a flit %0.1f cycles before, so before REQUEST was 0 for two tx cycles or 127 tx cycles passed without a flit",
                       p, (owner_grant_ns[p] - release_ns) / period_ns, phase_ns[p], (owner_grant_ns[p] - owner_flit_ns[p]) / period_ns));
    end

    drain(3000, "owner_reset_grant, replay after a reset of the owner");
    for (int p = 0; p < 3; p++) begin
      expect_silence[p] = 1'b0;
      sender_timeout_cycles[p] = 600;
      if (records[packet[p].tag].delivered != 1)
        fail($sformatf("owner_reset_grant: packet %0d cut by the reset of owner port %0d was delivered %0d times after its replay",
                       packet[p].tag, p, records[packet[p].tag].delivered));
    end
  endtask

  // REQUEST is held at 1 at the pins with no flit, so the owner grants only after 127 tx cycles
  task automatic owner_reset_silent(input int round);
    real phase_ns[3];
    real release_ns;
    arb_value[2:0] = 3'b111;
    arb_force[2:0] = 3'b111;
    flit_value = '0;
    flit_force[2:0] = 3'b111;
    for (int p = 0; p < 3; p++) begin
      phase_ns[p] = 2.5 * real'((3 * round + p) % 6) + 1.0;
      set_link_phase(p, phase_ns[p]);
    end
    wait_cycles(8);
    if (tx_arb[2:0] != 3'b111)
      fail($sformatf("owner_reset_grant: idle owner ports granted %b of 111 with REQUEST at 1", tx_arb[2:0]));

    pulse_owner_resets(round % 3, 400, release_ns);
    for (int p = 0; p < 3; p++) begin
      if (owner_grant_ns[p] < 0.0)
        fail($sformatf("owner_reset_grant: owner port %0d did not grant within 400 cycles of its port reset (link phase %0.1f ns) with REQUEST at 1 and no flit, although 127 tx cycles passed without a flit",
                       p, phase_ns[p]));
      else if (owner_grant_ns[p] - release_ns < 254.0 * period_ns)
        fail($sformatf("owner_reset_grant: owner port %0d raised GRANT %0.1f cycles after its port reset (link phase %0.1f ns) with REQUEST at 1 and no flit, before 127 tx cycles without a flit",
                       p, (owner_grant_ns[p] - release_ns) / period_ns, phase_ns[p]));
      else
        note($sformatf("owner_reset_grant: port %0d, link phase %0.1f ns, no flit: GRANT %0.1f cycles after the clearing write",
                       p, phase_ns[p], (owner_grant_ns[p] - release_ns) / period_ns));
    end

    arb_force[2:0] = 3'b000;
    flit_force[2:0] = 3'b000;
    wait_cycles(40);
  endtask

  // a core reset with REQUEST at 1 and no flit. one link keeps its clock and the other two start theirs
  // some cycles after the reset, so their slices leave reset well after the transmit halves
  task automatic owner_core_reset(input int running);
    real release_ns;
    real start_ns[3];
    arb_value[2:0] = 3'b111;
    arb_force[2:0] = 3'b111;
    flit_value = '0;
    flit_force[2:0] = 3'b111;
    wait_cycles(8);

    relaxed_until_ns = $realtime + 40.0 * period_ns;
    rst_n = 1'b0;
    reset_happened(-1, 1'b1);
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    for (int p = 0; p < 3; p++)
      if (p != running)
        clock_run[p] = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.2 * real'(running + 1));
    rst_n = 1'b1;
    release_ns = $realtime;
    for (int p = 0; p < 3; p++)
      start_ns[p] = release_ns;

    fork
      watch_owner_grants(440);
      for (int p = 0; p < 3; p++)
        if (p != running) begin
          wait_cycles(6);
          clock_run[p] = 1'b1;
          @(posedge link_clock[p]);
          start_ns[p] = $realtime;
        end
    join
    for (int p = 0; p < 3; p++) begin
      if (owner_grant_ns[p] >= 0.0)
        note($sformatf("owner_reset_grant: port %0d, core reset, link clock started %0.1f cycles after it: GRANT %0.1f cycles after that",
                       p, (start_ns[p] - release_ns) / period_ns, (owner_grant_ns[p] - start_ns[p]) / period_ns));
      if (owner_grant_ns[p] < 0.0)
        fail($sformatf("owner_reset_grant: owner port %0d did not grant within 440 cycles of a core reset with REQUEST at 1 and no flit",
                       p));
      else if (owner_grant_ns[p] - start_ns[p] < 254.0 * period_ns)
        fail($sformatf("owner_reset_grant: owner port %0d raised GRANT %0.1f cycles after a core reset (link clock started %0.1f cycles after it) with REQUEST at 1 and no flit, before 127 tx cycles without a flit",
                       p, (owner_grant_ns[p] - start_ns[p]) / period_ns, (start_ns[p] - release_ns) / period_ns));
    end

    arb_force[2:0] = 3'b000;
    flit_force[2:0] = 3'b000;
    wait_cycles(100);
    for (int p = 0; p < 3; p++)
      send(p, packet_to(0, pack_node(0, 0, 0), 8));
    drain(3000, "owner_reset_grant, traffic after a core reset");
  endtask

  // zero-delay simulation gives the transmit registers the core values from after a shared edge, where
  // silicon gives those from before it. the early grant shows in that order only at some tx phases of the
  // release, or when the link clock starts late
  task automatic test_owner_reset_grant();
    for (int round = 0; round < 6; round++)
      owner_reset_sending(round);
    for (int round = 0; round < 6; round++)
      owner_reset_silent(round);
    for (int running = 0; running < 3; running++)
      owner_core_reset(running);
  endtask

  task automatic background_traffic(input int per_port, input int max_length);
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < per_port; i++)
        send(p, packet_to(int'(i % 4 == 3), random_destination(), 8 + int'($urandom % (max_length - 7))));
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] rdata;
    int status;
    int waits;
    apb_write(REG_WDOG_FLIT, 32'd500);
    apb_write(REG_IRQ_ENABLE, 32'h3F);
    apb_write(REG_WDOG_ANSWER, 32'd2000);
    apb_write(REG_WDOG_CLOCK, 32'd100);
    apb_write(REG_AGE_INTERVAL, 32'd4000);
    background_traffic(6, 24);
    wait_cycles(300);

    #(period_ns * 0.3);
    relaxed_until_ns = $realtime + 30.0 * period_ns;
    pause_senders(1'b1);
    rst_n = 1'b0;
    reset_happened(-1, 1'b1);
    for (int p = 0; p < 7; p++)
      expect_silence[p] = 1'b1;
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    wait_cycles(4);
    u_apb.access(1'b0, REG_NODE_ID, 32'h0, rdata, status, waits);
    if (status != 1 || rdata != 0)
      fail($sformatf("core_reset: read during core reset ended with status %0d data %h, expected a slave error and 0", status, rdata));
    if (waits > 2)
      fail($sformatf("core_reset: read during core reset took %0d wait states", waits));
    u_apb.access(1'b1, REG_WDOG_FLIT, 32'd77, rdata, status, waits);
    if (status != 1)
      fail($sformatf("core_reset: write during core reset ended with status %0d, expected a slave error", status));
    wait_cycles(20);

    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    u_apb.access(1'b0, REG_NODE_ID, 32'h0, rdata, status, waits);
    if (status > 1)
      fail($sformatf("core_reset: read in the first cycle after reset ended with status %0d", status));
    else if (status == 0 && rdata != 32'h0500_0000)
      fail($sformatf("core_reset: NODE_ID reads %h after reset", rdata));
    wait_cycles(20);
    expect_reset_values("after a core reset");

    // a reset of three core cycles while every unit is busy
    pause_senders(1'b0);
    apb_write(REG_WDOG_FLIT, 32'd500);
    apb_write(REG_IRQ_ENABLE, 32'h3F);
    apb_write(REG_WDOG_ANSWER, 32'd2000);
    apb_write(REG_WDOG_CLOCK, 32'd100);
    apb_write(REG_AGE_INTERVAL, 32'd4000);
    background_traffic(4, 24);
    wait_cycles(400);
    #(period_ns * 0.6);
    relaxed_until_ns = $realtime + 30.0 * period_ns;
    pause_senders(1'b1);
    rst_n = 1'b0;
    reset_happened(-1, 1'b1);
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    wait_cycles(3);
    #1.0;
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    expect_reset_values("after a short core reset");

    pause_senders(1'b0);
    background_traffic(3, 16);
    drain(12000, "core_reset");

    // test mode bypasses the divider, so every forwarded clock is the core clock inverted
    rst_n = 1'b0;
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    wait_cycles(2);
    test_mode = 1'b1;
    wait_cycles(2);
    repeat (8) begin
      @(posedge core_clk);
      #(period_ns * 0.25);
      if (clk_out !== 6'h00)
        fail_once("test mode clock", $sformatf("core_reset: forwarded clocks %b a quarter cycle after the core clock rose in test mode", clk_out));
      @(negedge core_clk);
      #(period_ns * 0.25);
      if (clk_out !== 6'h3F)
        fail_once("test mode clock", $sformatf("core_reset: forwarded clocks %b a quarter cycle after the core clock fell in test mode", clk_out));
    end

    // every receive domain runs on the core clock in test mode, so stopped link clocks are not lost
    for (int p = 0; p < 6; p++)
      clock_run[p] = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(300);
    u_apb.access(1'b0, REG_FAULT_STATUS, 32'h0, rdata, status, waits);
    if (status != 0 || rdata[5:0] != 6'h00)
      fail($sformatf("core_reset: FAULT_STATUS read in test mode with the link clocks stopped ended with status %0d data %h, expected no lost link",
                     status, rdata));
    first_turn_after_reset();
    same_latency_in_every_bank();
    rst_n = 1'b0;
    arb_force = 6'h00;
    reset_happened(-1, 1'b1);
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    wait_cycles(2);
    for (int p = 0; p < 6; p++)
      clock_run[p] = 1'b1;
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset_sequence();
    local_disable_after_reset();
    for (int p = 0; p < 6; p++)
      send(p, packet_to(0, node_beyond((p + 3) % 6, 2), 8));
    send(LOCAL, packet_to(1, node_beyond(0, 2), 8));
    drain(3000, "core_reset, after test mode");
  endtask

  // The disable comes before any packet has left through the local port since the reset, so its egress state
  // is still the one the reset gave it. Packets for the host wait in the buffer meanwhile and a packet from
  // the host is refused. All of them pass once the port is enabled again.
  task automatic local_disable_after_reset();
    bench_packet inbound[2];
    bench_packet outbound;

    set_port_ctrl(32'h0000_003F);
    for (int v = 0; v < 2; v++) begin
      inbound[v] = packet_to(v, pack_node(0, 0, 0), 8);
      send(3 + v, inbound[v]);
    end
    outbound = packet_to(0, node_beyond(2, 2), 8);
    send(LOCAL, outbound);

    // port disabled
    repeat (300) begin
      @(negedge core_clk);
      if (loc_out_valid)
        fail_once("local disable", "core_reset: loc_out_valid while the local port is disabled with no word held");
    end
    for (int v = 0; v < 2; v++)
      if (records[inbound[v].tag].accepted == 0)
        fail($sformatf("core_reset: packet %0d for the disabled local port was not accepted by input %0d", inbound[v].tag, 3 + v));
    if (records[outbound.tag].nacked == 0)
      fail($sformatf("core_reset: packet %0d from the host was not refused while the local port was disabled", outbound.tag));

    // port enabled again
    set_port_ctrl(32'h0000_007F);
    drain(3000, "core_reset, local port enabled again");
    for (int v = 0; v < 2; v++)
      if (records[inbound[v].tag].delivered != 1)
        fail($sformatf("core_reset: packet %0d on channel %0d waited over a disable of the local port and was delivered %0d times after the enable, expected 1",
                       inbound[v].tag, v, records[inbound[v].tag].delivered));
  endtask

  // a host packet for a requester output starts, and a reset of one cycle follows in test mode, where no
  // synchronizer stretches it. the reset clears the packet and its route hint, so every requester's first
  // turn after it ends at once
  task automatic first_turn_after_reset();
    bench_packet packet;
    bit legal;
    int hops;
    logic [6:0] best;
    logic [6:0] nofar;
    bit [5:0] granted;
    int drive_cycles[6];

    relaxed_until_ns = $realtime + 500.0 * period_ns;
    arb_force = 6'h3F;
    for (int target = 3; target < 6; target++) begin
      arb_value = 6'h00;
      packet = packet_to(0, node_beyond(target, 2), 8);
      route_sets(node_x, node_y, node_z, radius, packet.destination(), legal, hops, best, nofar);
      if (!best[target])
        fail($sformatf("core_reset: the test packet for requester %0d has best paths %b", target, best));
      send(LOCAL, packet);
      do
        @(negedge core_clk);
      while (!(loc_in_valid && loc_in_ready));
      sender_pause[LOCAL] = 1'b1;
      repeat (2) @(posedge core_clk);
      #1.0;
      rst_n = 1'b0;
      reset_happened(-1, 1'b1);
      resync_request[LOCAL] = 1'b1;
      @(posedge core_clk);
      #1.0;
      rst_n = 1'b1;

      // grant each request and count the cycles the requester drives
      granted = '0;
      for (int p = 3; p < 6; p++)
        drive_cycles[p] = 0;
      repeat (40) begin
        @(posedge core_clk);
        #1.0;
        for (int p = 3; p < 6; p++) begin
          if (tx_arb[p] && !granted[p]) begin
            granted[p] = 1'b1;
            arb_value[p] = 1'b1;
          end else if (granted[p] && !tx_arb[p])
            arb_value[p] = 1'b0;
          drive_cycles[p] += int'(tx_oe[p]);
        end
      end
      for (int p = 3; p < 6; p++) begin
        if (!granted[p])
          fail($sformatf("core_reset: requester %0d asked for no turn after a reset in test mode", p));
        else if (drive_cycles[p] > 2)
          fail($sformatf("core_reset: requester %0d held its first turn after a reset for %0d cycles with nothing to send%s",
                         p, drive_cycles[p], p == target ? ", so the route hint of a packet lost in the reset survived it" : ""));
      end
      note($sformatf("core_reset: packet for requester %0d lost in a reset, then first turns of %0d, %0d and %0d cycles",
                     target, drive_cycles[3], drive_cycles[4], drive_cycles[5]));
      sendq[LOCAL][0].delete();
      sender_pause[LOCAL] = 1'b0;
    end
    arb_value = 6'h00;
  endtask

  // PORT_CTRL written from a given core cycle. The clocks repeat their phases every eight core cycles, so
  // a write started in the same cycle of that pattern sets its bit after the same delay.
  task automatic port_ctrl_from(input logic [31:0] value, input longint start);
    logic [31:0] rdata;
    int status;
    int waits;
    while (core_cycle < start)
      @(posedge core_clk);
    if (core_cycle != start)
      fail($sformatf("PORT_CTRL write planned for cycle %0d starts in cycle %0d", start, core_cycle));
    u_apb.access(1'b1, REG_PORT_CTRL, value, rdata, status, waits);
    if (status != 0)
      fail($sformatf("PORT_CTRL write of %h ended with status %0d", value, status));
  endtask

  // cycles from the start of a write to the first cycle with the local reset bit set, for each cycle of the
  // pattern, found from the word that a stalled host leaves on loc_out
  task automatic local_reset_delays(output int delay[8]);
    bench_packet packet;
    longint start;
    longint fall;
    host_ready_percent = 0;
    for (int phase = 0; phase < 8; phase++) begin
      packet = packet_to(0, pack_node(0, 0, 0), 8);
      send(phase % 6, packet);
      while (!loc_out_valid)
        @(negedge core_clk);
      start = core_cycle + 8 + (phase - (core_cycle + 8) % 8 + 8) % 8;
      relaxed_until_ns = $realtime + 60.0 * period_ns;
      fork
        begin
          while (loc_out_valid)
            @(negedge core_clk);
          fall = core_cycle;
        end
        port_ctrl_from(32'h0000_407F, start);
      join
      delay[phase] = int'(fall - 1 - start);
      resync_request[LOCAL] = 1'b1;
      wait_cycles(8);
      apb_write(REG_PORT_CTRL, 32'h0000_007F);
      host_ready_percent = 100;
      drain(1000, "local_reset_end, calibration");
      host_ready_percent = 0;
    end
    host_ready_percent = 100;
  endtask

  // core reset released in a chosen cycle modulo 4, which sets the phase of the bank rotation
  task automatic reset_at_bank_phase(input int phase);
    rst_n = 1'b0;
    reset_happened(-1, 1'b1);
    for (int p = 0; p < 7; p++)
      resync_request[p] = 1'b1;
    wait_cycles(20);
    while (core_cycle % 4 != phase)
      @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    wait_cycles(100);
  endtask

  // A host packet whose last word moved without loc_in_nack is delivered, whatever the distance d from that
  // word to the cycle in which bit 14 of PORT_CTRL is set. A last word offered in that very cycle may also be
  // refused, and the packet is then offered again in full after the reset.
  task automatic test_local_reset_end();
    int delay[8];
    int lengths[3] = '{8, 8, 40};
    int channels[3] = '{0, 1, 0};
    bit covered[3][5][4];
    int classes[$];
    bit class_seen[4];
    bench_packet packet;
    longint moves[$];
    longint start;
    longint write_at;
    longint release_at;
    longint last_move;
    longint reset_cycle;
    string channel_names[2] = '{"normal", "priority"};
    string kind_name;
    int lead;
    int d;
    int bank;
    int phase;
    bit nacked;
    bit watching;

    // one write phase for each cycle modulo 4 that the bit can land on
    local_reset_delays(delay);
    for (int p = 0; p < 8; p++)
      if (!class_seen[(p + delay[p]) % 4]) begin
        class_seen[(p + delay[p]) % 4] = 1'b1;
        classes.push_back(p);
      end
    note($sformatf("local_reset_end: reset bit set %p cycles after a write starts, by cycle modulo 8", delay));

    // words taken and NACKs, as the host sees them
    watching = 1'b0;
    fork
      forever begin
        @(negedge core_clk);
        if (watching && loc_in_valid && loc_in_ready)
          moves.push_back(core_cycle);
        if (watching && loc_in_nack)
          nacked = 1'b1;
      end
    join_none

    // the second pass moves the bank rotation by one cycle against the write phases
    for (int pass = 0; pass < 2; pass++) begin
      reset_at_bank_phase(pass);
      for (int kind = 0; kind < 3 - pass; kind++) begin
        kind_name = $sformatf("%0d-word %s", lengths[kind], channel_names[channels[kind]]);

        // cycles from the release of the host to its last word, with no reset
        packet = packet_to(channels[kind], node_beyond(0, 1), lengths[kind]);
        sender_pause[LOCAL] = 1'b1;
        send(LOCAL, packet);
        wait_cycles(1);
        moves.delete();
        watching = 1'b1;
        start = core_cycle;
        sender_pause[LOCAL] = 1'b0;
        drain(1000, "local_reset_end, packet without a reset");
        watching = 1'b0;
        lead = int'(moves[$] - start);

        foreach (classes[c])
          for (int target = -1; target <= 5; target++) begin
            phase = classes[c];
            packet = packet_to(channels[kind], node_beyond((phase + target + 1) % 6, 1), lengths[kind]);
            sender_pause[LOCAL] = 1'b1;
            send(LOCAL, packet);
            records[packet.tag].may_cut = 1'b1;

            // release the host so that its last word would move target cycles before the bit is set
            write_at = core_cycle + lead + 16;
            write_at += (phase - write_at % 8 + 8) % 8;
            reset_cycle = write_at + delay[phase];
            release_at = reset_cycle - target - lead;
            while (core_cycle < release_at)
              @(posedge core_clk);
            moves.delete();
            nacked = 1'b0;
            watching = 1'b1;
            sender_pause[LOCAL] = 1'b0;
            port_ctrl_from(32'h0000_407F, write_at);
            wait_cycles(6);
            watching = 1'b0;
            sender_pause[LOCAL] = 1'b1;
            resync_request[LOCAL] = 1'b1;

            // a last word still with the host would have moved one frame after the word before it
            last_move = -1;
            if (moves.size() == lengths[kind])
              last_move = moves[$];
            else if (moves.size() >= 2)
              last_move = moves[$] + (moves[$] - moves[$ - 1]);
            d = int'(reset_cycle - last_move);
            bank = int'((last_move + 4 - pass) % 4);
            if (moves.size() > 0 && moves[$] > reset_cycle)
              fail($sformatf("local_reset_end: a word of packet %0d moved %0d cycles after the local reset bit was set",
                             packet.tag, moves[$] - reset_cycle));
            if (last_move >= 0 && d >= 0 && d <= 4)
              covered[kind][d][bank] = 1'b1;

            wait_cycles(4);
            apb_write(REG_PORT_CTRL, 32'h0000_007F);
            sender_pause[LOCAL] = 1'b0;
            for (int waited = 0; waited < 800 && records[packet.tag].delivered == 0; waited += 8)
              wait_cycles(8);
            if (records[packet.tag].delivered == 0) begin
              if (moves.size() == lengths[kind] && !nacked)
                fail($sformatf("local_reset_end: %s packet %0d lost, whose last word moved without loc_in_nack %0d cycles before the local reset bit was set",
                               kind_name, packet.tag, d));
              else
                fail($sformatf("local_reset_end: %s packet %0d, cut by a local reset, was not delivered after it", kind_name, packet.tag));
              records[packet.tag].may_lose = 1'b1;
            end
            drain(2000, "local_reset_end");
          end
      end
    end
    disable fork;

    for (int kind = 0; kind < 3; kind++)
      for (int distance = 0; distance <= 4; distance++) begin
        int phases;
        phases = 0;
        for (int b = 0; b < 4; b++)
          phases += int'(covered[kind][distance][b]);
        if (phases == 0)
          fail($sformatf("local_reset_end: the sweep of %0d-word packets on channel %0d reached no trial at d = %0d",
                         lengths[kind], channels[kind], distance));
        else
          note($sformatf("local_reset_end: %0d-word packets on channel %0d, d = %0d: last word taken in %0d of 4 cycles of the bank rotation",
                         lengths[kind], channels[kind], distance, phases));
      end
  endtask

  // a host packet offered k cycles after a core reset leaves on its best output, not as an exception
  task automatic test_route_after_core_reset();
    string channel_names[2] = '{"normal", "priority"};
    bench_packet packet;
    int port;
    real low_ns;

    for (int k = 0; k <= 8; k++)
      for (int vc = 0; vc < 2; vc++)
        for (int step = 0; step < 2; step++) begin
          port = (2 * k + vc + 3 * step) % 6;
          drain(2000, "route_after_core_reset, before the reset");

          // reset of 120 to 180 ns, released at varying phases of the core and link clocks
          low_ns = 120.0 + 7.5 * ((5 * k + 3 * vc + 4 * step) % 9);
          #(period_ns * (0.15 + 0.5 * step + 0.1 * (k % 4)));
          rst_n = 1'b0;
          reset_happened(-1, 1'b1);
          for (int p = 0; p < 7; p++)
            resync_request[p] = 1'b1;
          #(low_ns);
          packet = packet_to(vc, node_beyond(port, 1), 8, 0, 20);
          sender_pause[LOCAL] = 1'b1;
          send(LOCAL, packet);
          rst_n = 1'b1;
          repeat (k)
            @(posedge core_clk);
          sender_pause[LOCAL] = 1'b0;

          for (int waited = 0; waited < 2000 && records[packet.tag].delivered == 0; waited += 8)
            wait_cycles(8);
          if (records[packet.tag].delivered == 0) begin
            fail($sformatf("route_after_core_reset: %s packet %0d for output %0d, offered %0d cycles after rst_n rose, was not delivered",
                           channel_names[vc], packet.tag, port, k));
            records[packet.tag].may_lose = 1'b1;
          end else if (records[packet.tag].exit_port != port)
            fail($sformatf("route_after_core_reset: %s packet %0d for output %0d, offered %0d cycles after rst_n rose, left on %0d",
                           channel_names[vc], packet.tag, port, k, records[packet.tag].exit_port));
          apb_expect(REG_EJECT_COUNT, 32'h0, 32'hFFFF,
                     $sformatf("route_after_core_reset: EJECT_COUNT after a %s packet offered %0d cycles after rst_n rose",
                               channel_names[vc], k));
        end
  endtask

  // a packet held in the buffer, with a sender of its own so that no stalled slot refuses it
  function automatic bench_packet filler_to(input int vc, input int port, input int index);
    return make_packet(new_tag(), vc, node_beyond(port, 2), pack_node(index % 5 - 2, index / 5 - 2, 4 - index % 5 - index / 5), 8);
  endfunction

  // packet into an owner port from the bench in test mode, one flit every two cycles as a link sends, and
  // the cycles from its first flit to its first word at the host
  task automatic cut_through_from(input int port, output real cycles);
    bench_packet packet;
    logic [31:0] words[$];
    int waited;

    packet = packet_to(0, pack_node(0, 0, 0), 8);
    words = packet.copy(1'b0);
    send(port, packet);
    void'(sendq[port][0].pop_back());
    copy_started(packet.tag, words, 1'b0, $realtime + 1.0);
    case (port)
      0: link[0].u_model.quiet_until_ns = $realtime + 200.0 * period_ns;
      1: link[1].u_model.quiet_until_ns = $realtime + 200.0 * period_ns;
      default: link[2].u_model.quiet_until_ns = $realtime + 200.0 * period_ns;
    endcase
    flit_force[port] = 1'b1;
    for (int k = 0; k < 2 * words.size(); k++) begin
      #1.0;
      flit_value = {1'b0, k == 2 * words.size() - 1, 1'b1, k % 2 == 1 ? words[k / 2][31:16] : words[k / 2][15:0]};
      @(posedge core_clk);
      #1.0;
      flit_value = '0;
      @(posedge core_clk);
    end
    flit_force[port] = 1'b0;
    for (waited = 0; waited < 400 && records[packet.tag].delivered == 0; waited += 8)
      wait_cycles(8);
    cycles = -1.0;
    if (records[packet.tag].delivered == 0)
      fail($sformatf("core_reset: a packet from port %0d did not reach the host in test mode", port));
    else
      cycles = (records[packet.tag].first_out_ns - records[packet.tag].first_in_ns) / period_ns;
  endtask

  // every bank runs the same phase schedule, so a packet cut through to the host takes as long in one bank
  // as in another when its slot has the same phase and it comes at the same point of the frame.
  // host packets in a row take every slot of a phase before the next, and after a reset of one cycle they
  // start with phase 0, so nineteen of them leave the phase 2 slot of bank 3 as the lowest free slot. a
  // packet from port 1 takes it, one more host packet refills it, and a second packet from port 1, sent a
  // whole number of frames later, takes the phase 2 slot of bank 4. the receive side of every fabric port
  // runs on the core clock in test mode, so a third packet, from port 0, takes as long as the second
  task automatic same_latency_in_every_bank();
    real first;
    real second;
    real third;
    longint start;
    int waited;

    relaxed_until_ns = $realtime + 4000.0 * period_ns;
    arb_force = 6'h3F;
    arb_value = 6'h00;
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    reset_happened(-1, 1'b1);
    resync_request[LOCAL] = 1'b1;
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    for (int i = 0; i < 19; i++)
      send(LOCAL, filler_to(0, 3 + i % 3, i));
    for (waited = 0; waited < 1000 && (sendq[LOCAL][0].size() > 0 || model_busy[LOCAL]); waited += 8)
      wait_cycles(8);

    // port 1 grants the bench, which plays the requester on that link
    arb_value[1] = 1'b1;
    for (waited = 0; waited < 20 && !tx_arb[1]; waited++)
      @(posedge core_clk);
    if (!tx_arb[1])
      fail("core_reset: owner port 1 did not grant in test mode");
    @(posedge core_clk);
    start = core_cycle;
    cut_through_from(1, first);

    send(LOCAL, filler_to(0, 4, 19));
    for (waited = 0; waited < 200 && (sendq[LOCAL][0].size() > 0 || model_busy[LOCAL]); waited += 8)
      wait_cycles(8);
    do
      @(posedge core_clk);
    while ((core_cycle - start) % 4 != 0);
    cut_through_from(1, second);
    arb_value[1] = 1'b0;

    arb_value[0] = 1'b1;
    for (waited = 0; waited < 20 && !tx_arb[0]; waited++)
      @(posedge core_clk);
    if (!tx_arb[0])
      fail("core_reset: owner port 0 did not grant in test mode");
    do
      @(posedge core_clk);
    while ((core_cycle - start) % 4 != 0);
    cut_through_from(0, third);
    arb_value[0] = 1'b0;

    note($sformatf("core_reset: packets to the host took %0.2f cycles from port 1 in bank 3, %0.2f from port 1 in bank 4 and %0.2f from port 0",
                   first, second, third));
    if (first != second)
      fail($sformatf("core_reset: a packet cut through to the host took %0.2f cycles in bank 3 and %0.2f in bank 4, in slots of one phase",
                     first, second));
    if (third != second)
      fail($sformatf("core_reset: a packet cut through to the host took %0.2f cycles from port 0 and %0.2f from port 1 in test mode",
                     third, second));
  endtask

  // a clock that stops with a cleared mark, with and without a packet open on the link
  task automatic clock_mark_round(input int port, input int interval, input int stop_cycles, input bit with_packet);
    bench_packet packet;
    logic [31:0] value;
    longint stopped_at;
    int bad_before;
    bit marked;
    bit marked_again;
    bit irq_seen;
    string round;

    round = $sformatf("port %0d, WDOG_CLOCK %0d, clock stopped %0d cycles, %s", port, interval, stop_cycles,
                      with_packet ? "packet open" : "no packet open");
    apb_write(REG_WDOG_CLOCK, 32'(interval));
    apb_write(REG_FAULT_STATUS, 32'h3F);
    apb_write(REG_IRQ_ENABLE, 32'(1 << port));
    apb_write(REG_WDOG_EVENT + 12'(4 * port), 32'h0);
    apb_write(REG_CRC_ERR + 12'(4 * port), 32'h0);
    bad_before = bad_delivered[LOCAL];

    if (with_packet) begin
      packet = packet_to(0, pack_node(0, 0, 0), 40);
      send(port, packet);
      while (records[packet.tag].copies == 0)
        wait_cycles(1);
      wait_cycles(40);
      records[packet.tag].may_cut = 1;
    end

    // a neighbour with a packet open is reset, one without pauses its clock
    clock_run[port] = 1'b0;
    flit_value = '0;
    flit_force[port] = 1'b1;
    if (with_packet)
      resync_request[port] = 1'b1;
    stopped_at = core_cycle;

    marked = 1'b0;
    while (!marked && core_cycle - stopped_at < stop_cycles - 60) begin
      apb_read(REG_FAULT_STATUS, value);
      marked = value[port];
    end
    if (!marked)
      fail($sformatf("clock_mark_clear: %s: FAULT_STATUS[%0d] not set before the clock returned", round, port));
    apb_write(REG_FAULT_STATUS, 32'(1 << port));
    apb_read(REG_FAULT_STATUS, value);
    if (value[port])
      fail($sformatf("clock_mark_clear: %s: FAULT_STATUS[%0d] set again while the clock was still stopped", round, port));
    if (core_cycle - stopped_at >= stop_cycles - 8)
      fail($sformatf("clock_mark_clear: %s: the mark was cleared only %0d cycles into the stop", round, core_cycle - stopped_at));
    while (core_cycle - stopped_at < stop_cycles)
      @(posedge core_clk);

    // the clock returns, and the cleared mark stays clear
    clock_run[port] = 1'b1;
    @(posedge link_clock[port]);
    #8.0;
    flit_force[port] = 1'b0;
    marked_again = 1'b0;
    irq_seen = 1'b0;
    fork
      repeat (200) begin
        @(posedge core_clk);
        irq_seen |= irq === 1'b1;
      end
      repeat (8) begin
        apb_read(REG_FAULT_STATUS, value);
        marked_again |= value[port];
        wait_cycles(10);
      end
    join
    if (marked_again)
      fail($sformatf("clock_mark_clear: %s: FAULT_STATUS[%0d], cleared while the clock was stopped, was set again when it returned",
                     round, port));
    if (irq_seen)
      fail($sformatf("clock_mark_clear: %s: irq rose after the clock returned, with the mark cleared during the stop", round));
    apb_expect(REG_WDOG_EVENT + 12'(4 * port), with_packet ? 1 : 0, 32'hFFFF,
               $sformatf("clock_mark_clear: %s: WDOG_EVENT[%0d] after one stop", round, port));
    apb_expect(REG_CRC_ERR + 12'(4 * port), with_packet ? 1 : 0, 32'hFFFF,
               $sformatf("clock_mark_clear: %s: CRC_ERR[%0d] after one stop", round, port));

    // the packet cut by the stop is closed once and then sent again whole
    if (with_packet) begin
      drain(3000, $sformatf("clock_mark_clear, %s", round));
      if (bad_delivered[LOCAL] - bad_before != 1)
        fail($sformatf("clock_mark_clear: %s: the host got %0d closed copies of the packet cut by the stop, expected 1",
                       round, bad_delivered[LOCAL] - bad_before));
      if (records[packet.tag].delivered != 1)
        fail($sformatf("clock_mark_clear: %s: the packet cut by the stop was delivered %0d times, expected 1",
                       round, records[packet.tag].delivered));
      apb_expect(REG_WDOG_EVENT + 12'(4 * port), 1, 32'hFFFF,
                 $sformatf("clock_mark_clear: %s: WDOG_EVENT[%0d] once the packet was sent again", round, port));
    end
  endtask

  task automatic test_clock_mark_clear();
    clock_mark_round(0, 24, 200, 1'b0);
    clock_mark_round(1, 63, 450, 1'b0);
    clock_mark_round(3, 41, 260, 1'b0);
    clock_mark_round(5, 52, 380, 1'b0);
    clock_mark_round(2, 37, 310, 1'b1);
    clock_mark_round(4, 29, 420, 1'b1);
    clock_mark_round(5, 63, 200, 1'b1);
    clock_mark_round(0, 46, 450, 1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_WDOG_CLOCK, 32'd64);
  endtask

  // packet starts and ends on each output channel, answers at each input and the rises of REQUEST and falls
  // of GRANT on each port, in ns, kept only while answer_timer_second runs
  bit answer_watch_on = 1'b0;
  real output_starts[6][2][$];
  real output_ends[6][2][$];
  real acks_in[6][$];
  real arb_turns[6][$];
  bit output_inside[6][2];

  for (genvar p = 0; p < 6; p++) begin : answer_watch
    initial begin
      output_inside[p][0] = 1'b0;
      output_inside[p][1] = 1'b0;
    end

    always @(posedge clk_out[p])
      if (answer_watch_on && tx_valid[p]) begin
        if (!output_inside[p][tx_prio[p]]) begin
          output_starts[p][tx_prio[p]].push_back($realtime);
          output_inside[p][tx_prio[p]] = 1'b1;
        end
        if (tx_last[p]) begin
          output_ends[p][tx_prio[p]].push_back($realtime);
          output_inside[p][tx_prio[p]] = 1'b0;
        end
      end

    always @(posedge link_clock[p])
      if (answer_watch_on && rx_ack[p])
        acks_in[p].push_back($realtime);

    always @(tx_arb[p])
      if (answer_watch_on && tx_arb[p] == (p >= 3))
        arb_turns[p].push_back($realtime);
  end

  // cycles from a packet end to the first rise of REQUEST or fall of GRANT after it
  function automatic real turn_after(input int port, input real end_ns);
    foreach (arb_turns[port][i])
      if (arb_turns[port][i] > end_ns)
        return (arb_turns[port][i] - end_ns) / period_ns;
    return -1.0;
  endfunction

  // A is acknowledged after the last flit of B, so B is the second packet of the window when A is released.
  // B and its first replay get no answer, and that replay, from the same slot, is the packet alone. a replay
  // waits for the back-off tick, so the timeout is taken where the port first wants the channel: REQUEST
  // rising on a requester port, GRANT falling on an owner port while its neighbour sends
  task automatic answer_second_round(input int output_port, input int vc, input int interval);
    bench_packet first;
    bench_packet second;
    logic [31:0] value;
    real as_second;
    real alone;
    bit owner;
    string round;

    owner = output_port < 3;
    round = $sformatf("output %0d, channel %0d, WDOG_ANSWER %0d", output_port, vc, interval);
    apb_write(REG_WDOG_ANSWER, 32'(interval));
    apb_write(REG_FAULT_STATUS, 32'h3F3F);
    apb_write(REG_WDOG_EVENT + 12'(4 * output_port), 32'h0);
    output_starts[output_port][vc].delete();
    output_ends[output_port][vc].delete();
    acks_in[output_port].delete();
    arb_turns[output_port].delete();
    answer_hold[output_port] = 30;

    first = packet_to(vc, node_beyond(output_port, 2), 8);
    second = packet_to(vc, node_beyond(output_port, 2), 8);
    pause_senders(1'b1);
    send(LOCAL, first);
    send(LOCAL, second);
    records[second.tag].may_duplicate = 1;
    pause_senders(1'b0);

    // the answer of A goes out as usual, B and its replay get none
    for (int waited = 0; waited < 400 && output_starts[output_port][vc].size() == 0; waited++)
      @(posedge core_clk);
    @(posedge clk_out[output_port]);
    @(posedge clk_out[output_port]);
    @(negedge clk_out[output_port]);
    silent[output_port] = 2;

    // the neighbour of an owner port asks for the channel while B is sent, and again after the replay
    if (owner) begin
      for (int waited = 0; waited < 400 && output_starts[output_port][vc].size() < 2; waited++)
        @(posedge core_clk);
      send(output_port, packet_to(0, pack_node(0, 0, 0), 40));
      send(output_port, packet_to(0, pack_node(0, 0, 0), 40));
    end

    // B times out as the second packet, its replay alone
    for (int waited = 0; waited < 2000 && output_starts[output_port][vc].size() < 3; waited++)
      @(posedge core_clk);
    if (output_starts[output_port][vc].size() < 3)
      fail($sformatf("answer_timer_second: %s: the unanswered second packet was not sent again", round));
    else begin
      apb_read(REG_FAULT_STATUS, value);
      if (!value[8 + output_port])
        fail($sformatf("answer_timer_second: %s: FAULT_STATUS[%0d] not set by the timeout of the second packet", round,
                       8 + output_port));
      apb_write(REG_FAULT_STATUS, 32'(1 << (8 + output_port)));
      apb_expect(REG_WDOG_EVENT + 12'(4 * output_port), 1, 32'hFFFF,
                 $sformatf("answer_timer_second: %s: WDOG_EVENT[%0d] after the timeout of the second packet", round, output_port));
    end
    for (int waited = 0; waited < 2000 && output_starts[output_port][vc].size() < 4; waited++)
      @(posedge core_clk);
    if (output_starts[output_port][vc].size() < 4)
      fail($sformatf("answer_timer_second: %s: the unanswered replay was not sent again", round));
    else begin
      apb_read(REG_FAULT_STATUS, value);
      if (!value[8 + output_port])
        fail($sformatf("answer_timer_second: %s: FAULT_STATUS[%0d] not set by the timeout of the packet alone", round,
                       8 + output_port));
      if (value[output_port])
        fail($sformatf("answer_timer_second: %s: link %0d marked faulty after two answer timeouts", round, output_port));
      apb_expect(REG_WDOG_EVENT + 12'(4 * output_port), 2, 32'hFFFF,
                 $sformatf("answer_timer_second: %s: WDOG_EVENT[%0d] after the timeout of the packet alone", round, output_port));
    end
    drain(3000, $sformatf("answer_timer_second, %s", round));
    answer_hold[output_port] = 0;
    if (output_starts[output_port][vc].size() != 4 || output_ends[output_port][vc].size() != 4) begin
      fail($sformatf("answer_timer_second: %s: %0d packets started and %0d ended, expected 4 (A, B and two replays of B)", round,
                     output_starts[output_port][vc].size(), output_ends[output_port][vc].size()));
      return;
    end
    if (acks_in[output_port].size() != 2 || acks_in[output_port][0] <= output_ends[output_port][vc][1])
      fail($sformatf("answer_timer_second: %s: A was not acknowledged after the last flit of B", round));

    as_second = turn_after(output_port, output_ends[output_port][vc][1]);
    alone = turn_after(output_port, output_ends[output_port][vc][2]);
    note($sformatf("answer_timer_second: %s: %s %0.2f cycles after the last flit of the second packet, %0.2f alone",
                   round, owner ? "GRANT fell" : "REQUEST rose", as_second, alone));
    if (as_second < interval || alone < interval)
      fail($sformatf("answer_timer_second: %s: %s %0.2f and %0.2f cycles after the last flit, sooner than WDOG_ANSWER", round,
                     owner ? "GRANT fell" : "REQUEST rose", as_second, alone));
    if (as_second != alone)
      fail($sformatf("answer_timer_second: %s: the second packet was treated as NACKed %0.2f cycles after its last flit, a packet alone in the window %0.2f",
                     round, as_second, alone));
  endtask

  // the timeout moves by one cycle from output to output, so that each channel sees both tx clock phases
  task automatic test_answer_timer_second();
    answer_watch_on = 1'b1;
    for (int output_port = 0; output_port < 6; output_port++)
      for (int vc = 0; vc < 2; vc++)
        answer_second_round(output_port, vc, 100 + (output_port + 2 * vc) % 4);
    apb_write(REG_FAULT_STATUS, 32'h3F3F);
    apb_write(REG_WDOG_ANSWER, 32'd1024);
    answer_watch_on = 1'b0;
  endtask

  // every register at its reset value and every counter at 0
  task automatic expect_reset_values(input string what);
    logic [11:0] address;
    apb_expect(REG_ID, 32'h5254_5201, 32'hFFFF_FFFF, {"ID ", what});
    apb_expect(REG_NODE_ID, 32'h0500_0000, 32'hFFFF_FFFF, {"NODE_ID ", what});
    apb_expect(REG_PORT_CTRL, 32'h0000_007F, 32'hFFFF_FFFF, {"PORT_CTRL ", what});
    apb_expect(REG_FAULT_STATUS, 32'h0, 32'hFFFF_FFFF, {"FAULT_STATUS ", what});
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {"IRQ_ENABLE ", what});
    apb_expect(REG_WDOG_FLIT, 32'd256, 32'hFFFF_FFFF, {"WDOG_FLIT ", what});
    apb_expect(REG_WDOG_ANSWER, 32'd1024, 32'hFFFF_FFFF, {"WDOG_ANSWER ", what});
    apb_expect(REG_WDOG_CLOCK, 32'd64, 32'hFFFF_FFFF, {"WDOG_CLOCK ", what});
    apb_expect(REG_AGE_INTERVAL, 32'd4096, 32'hFFFF_FFFF, {"AGE_INTERVAL ", what});
    for (int i = 0; i < 38; i++) begin
      address = i < 31 ? REG_PKT_IN + 12'(4 * i) : REG_WDOG_EVENT + 12'(4 * (i - 31));
      if (i == 37)
        address = REG_EJECT_COUNT;
      if (address == 12'h11C || address == 12'h13C || address == 12'h15C || address == 12'h17C)
        continue;
      apb_expect(address, 32'h0, 32'hFFFF_FFFF, {"counter ", what});
    end
  endtask

  // register reset values, masks and undefined addresses
  task automatic register_sweep();
    logic [11:0] address;
    logic [31:0] rdata;
    int status;
    apb_expect(REG_ID, 32'h5254_5201, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_NODE_ID, 32'h0500_0000, 32'hFFFF_FFFF, "NODE_ID reset");
    apb_expect(REG_PORT_CTRL, 32'h0000_007F, 32'hFFFF_FFFF, "PORT_CTRL reset");
    apb_expect(REG_FAULT_STATUS, 32'h0, 32'hFFFF_FFFF, "FAULT_STATUS reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    apb_expect(REG_WDOG_FLIT, 32'd256, 32'hFFFF_FFFF, "WDOG_FLIT reset");
    apb_expect(REG_WDOG_ANSWER, 32'd1024, 32'hFFFF_FFFF, "WDOG_ANSWER reset");
    apb_expect(REG_WDOG_CLOCK, 32'd64, 32'hFFFF_FFFF, "WDOG_CLOCK reset");
    apb_expect(REG_AGE_INTERVAL, 32'd4096, 32'hFFFF_FFFF, "AGE_INTERVAL reset");

    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'h5254_5201, 32'hFFFF_FFFF, "ID after a write");
    apb_write(REG_NODE_ID, 32'hFFFF_FFFF);
    apb_expect(REG_NODE_ID, 32'h071F_1F1F, 32'hFFFF_FFFF, "NODE_ID fields");
    apb_write(REG_NODE_ID, 32'h0500_0000);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h0001_3F3F, 32'hFFFF_FFFF, "IRQ_ENABLE fields");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_FAULT_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_FAULT_STATUS, 32'h0, 32'hFFFF_FFFF, "FAULT_STATUS after writing ones");
    apb_write(REG_PORT_CTRL, 32'h0000_2A55);
    apb_expect(REG_PORT_CTRL, 32'h0000_2A55, 32'hFFFF_FFFF, "PORT_CTRL fields");
    apb_write(REG_PORT_CTRL, 32'h0000_007F);
    for (int i = 0; i < 4; i++) begin
      address = REG_WDOG_FLIT + 12'(4 * i);
      apb_write(address, 32'hFFFF_A5A5);
      apb_expect(address, 32'h0000_A5A5, 32'hFFFF_FFFF, "interval register");
    end
    apb_write(REG_WDOG_FLIT, 32'd256);
    apb_write(REG_WDOG_ANSWER, 32'd1024);
    apb_write(REG_WDOG_CLOCK, 32'd64);
    apb_write(REG_AGE_INTERVAL, 32'd4096);
    for (int i = 0; i < 38; i++) begin
      address = i < 31 ? REG_PKT_IN + 12'(4 * i) : REG_WDOG_EVENT + 12'(4 * (i - 31));
      if (i == 37)
        address = REG_EJECT_COUNT;
      if (address == 12'h11C || address == 12'h13C || address == 12'h15C || address == 12'h17C)
        continue;
      apb_expect(address, 32'h0, 32'hFFFF_FFFF, "counter reset");
      apb_write(address, 32'h0000_5A5A ^ 32'(i));
      apb_expect(address, 32'h0000_5A5A ^ 32'(i), 32'hFFFF_FFFF, "counter write");
      apb_write(address, 32'h0);
    end
    foreach (undefined_addresses[i]) begin
      address = undefined_addresses[i];
      apb_write(address, 32'hDEAD_BEEF);
      apb_access(1'b0, address, 32'h0, rdata, status);
      if (status != 0 || rdata != 0)
        fail($sformatf("undefined address %h reads %h with status %0d", address, rdata, status));
    end
  endtask

  logic [11:0] undefined_addresses[6] = '{12'h024, 12'h0FC, 12'h11C, 12'h198, 12'h1A4, 12'hFFC};

  // apb reset alone in mid-traffic
  task automatic test_apb_reset();
    bench_packet packet;
    logic [31:0] rdata;
    int status;
    int waits;
    bit irq_back;
    register_sweep();
    apb_write(REG_WDOG_FLIT, 32'd300);
    apb_write(REG_WDOG_ANSWER, 32'd900);
    apb_write(REG_AGE_INTERVAL, 32'd3000);
    apb_write(REG_IRQ_ENABLE, 32'h1_0000);
    packet = packet_to(0, node_beyond(1, 2), 8, 0, 31, 1'b1);
    send(3, packet);
    background_traffic(5, 24);
    wait_cycles(200);
    while (records[packet.tag].delivered == 0 && core_cycle < 20000)
      wait_cycles(8);
    repeat (4) @(posedge pclk);
    if (records[packet.tag].delivered == 0)
      fail("apb_reset: the packet with eject set never reached the local port");
    else if (irq !== 1'b1)
      fail("apb_reset: irq low after an eject event with its enable set");

    fork
      u_apb.access(1'b1, REG_WDOG_CLOCK, 32'd85, rdata, status, waits);
      begin
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0)
      fail("apb_reset: irq not cleared by presetn");
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    u_apb.access(1'b0, REG_WDOG_FLIT, 32'h0, rdata, status, waits);
    if (status != 0 || rdata != 32'd300)
      fail($sformatf("apb_reset: read in the first cycle after presetn: status %0d data %h, expected 300", status, rdata));
    irq_back = 1'b0;
    repeat (20) begin
      @(posedge pclk);
      irq_back |= irq;
    end
    if (!irq_back)
      fail("apb_reset: irq did not return after presetn with the eject event still set");
    apb_expect(REG_WDOG_ANSWER, 32'd900, 32'hFFFF_FFFF, "WDOG_ANSWER kept through presetn");
    apb_expect(REG_AGE_INTERVAL, 32'd3000, 32'hFFFF_FFFF, "AGE_INTERVAL kept through presetn");
    apb_expect(REG_IRQ_ENABLE, 32'h1_0000, 32'hFFFF_FFFF, "IRQ_ENABLE kept through presetn");
    apb_expect(REG_NODE_ID, 32'h0500_0000, 32'hFFFF_FFFF, "NODE_ID kept through presetn");
    apb_expect(REG_FAULT_STATUS, 32'h1_0000, 32'h1_0000, "FAULT_STATUS kept through presetn");
    apb_read(REG_WDOG_CLOCK, rdata);
    if (rdata != 32'd64 && rdata != 32'd85)
      fail($sformatf("apb_reset: WDOG_CLOCK %h after an abandoned write", rdata));
    apb_write(REG_WDOG_CLOCK, 32'd64);
    drain(12000, "apb_reset");
    apb_write(REG_FAULT_STATUS, 32'h1_0000);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("apb_reset: irq still high after the status was cleared");
  endtask

  function automatic int longest_run(input int source, input logic [31:0] tags[$]);
    real times[$];
    int sides[$];
    int run;
    int longest;
    int remaining[2];
    remaining[0] = 0;
    remaining[1] = 0;
    foreach (tags[i]) begin
      packet_record record;
      record = records[tags[i]];
      if (record.source == source) begin
        times.push_back(record.first_in_ns);
        sides.push_back(0);
        remaining[0]++;
      end else begin
        times.push_back(record.first_out_ns);
        sides.push_back(1);
        remaining[1]++;
      end
    end
    for (int i = 0; i < times.size(); i++)
      for (int j = i + 1; j < times.size(); j++)
        if (times[j] < times[i]) begin
          real t;
          int s;
          t = times[i];
          times[i] = times[j];
          times[j] = t;
          s = sides[i];
          sides[i] = sides[j];
          sides[j] = s;
        end
    longest = 0;
    run = 0;
    for (int i = 0; i < times.size(); i++) begin
      if (remaining[0] == 0 || remaining[1] == 0)
        break;
      if (i > 0 && sides[i] == sides[i - 1])
        run++;
      else
        run = 1;
      remaining[sides[i]]--;
      if (run > longest)
        longest = run;
    end
    return longest;
  endfunction

  // both directions on one link, answers back to back, a stopped clock
  task automatic test_link_fairness();
    logic [31:0] tags_owner[$];
    logic [31:0] tags_requester[$];
    bench_packet packet;
    logic [31:0] value;
    int run;

    // traffic both ways on link 0 (owner here) and link 3 (requester here)
    pause_senders(1'b1);
    for (int i = 0; i < 6; i++) begin
      packet = packet_to(0, node_beyond(3, 2), 16);
      send(0, packet);
      tags_owner.push_back(packet.tag);
      packet = packet_to(0, node_beyond(0, 2), 16);
      send(4, packet);
      tags_owner.push_back(packet.tag);
      packet = packet_to(0, node_beyond(1, 2), 16);
      send(3, packet);
      tags_requester.push_back(packet.tag);
      packet = packet_to(0, node_beyond(3, 2), 16);
      send(5, packet);
      tags_requester.push_back(packet.tag);
    end
    pause_senders(1'b0);
    drain(8000, "link_fairness, both ways");
    run = longest_run(0, tags_owner);
    note($sformatf("link_fairness: longest run in one direction on link 0 is %0d packets", run));
    if (run > 2)
      fail($sformatf("link_fairness: %0d packets in a row in one direction on link 0 while the other side waited", run));
    run = longest_run(3, tags_requester);
    note($sformatf("link_fairness: longest run in one direction on link 3 is %0d packets", run));
    if (run > 2)
      fail($sformatf("link_fairness: %0d packets in a row in one direction on link 3 while the other side waited", run));

    // answers of both channels back to back
    clear_counters();
    answer_hold[2] = -1;
    send(4, packet_to(0, node_beyond(2, 2), 16));
    send(5, packet_to(1, node_beyond(2, 2), 8));
    wait_cycles(250);
    answer_hold[2] = 0;
    drain(2000, "link_fairness, answers back to back");
    apb_expect(REG_PKT_OUT + 12'd8, 2, 32'hFFFF, "PKT_OUT[2] after answers back to back");

    // clock of neighbour 2 stops
    apb_write(REG_IRQ_ENABLE, 32'h4);
    clock_run[2] = 1'b0;
    wait_cycles(200);
    apb_read(REG_FAULT_STATUS, value);
    if (!value[2])
      fail($sformatf("link_fairness: FAULT_STATUS %h lacks link 2 after its clock stopped", value));
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1)
      fail("link_fairness: irq low with link 2 faulty and enabled");
    usable[2] = 1'b0;
    send(3, packet_to(0, node_beyond(2, 2), 8));
    send(4, packet_to(0, node_beyond(2, 2), 8, 0, 31, 1'b0, 1'b1));
    drain(2000, "link_fairness, faulty link");
    if (fault_routes == 0)
      fail("link_fairness: no packet took the fault rule around link 2");

    // a port reset restarts the clock watch of its slice, so the clock that is still stopped is lost again
    apb_write(REG_FAULT_STATUS, 32'h4);
    resync_request[2] = 1'b1;
    set_port_ctrl(32'h0000_047F);
    wait_cycles(20);
    set_port_ctrl(32'h0000_007F);
    usable[2] = 1'b0;
    wait_cycles(200);
    apb_read(REG_FAULT_STATUS, value);
    if (!value[2])
      fail($sformatf("link_fairness: FAULT_STATUS %h lacks link 2 after a port reset with its clock still stopped", value));

    clock_run[2] = 1'b1;
    wait_cycles(40);
    apb_write(REG_FAULT_STATUS, 32'h4);
    apb_read(REG_FAULT_STATUS, value);
    if (value[2])
      fail("link_fairness: link 2 still faulty after its clock returned and the status was cleared");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0)
      fail("link_fairness: irq high after the status was cleared");
    usable[2] = 1'b1;
    send(3, packet_to(0, node_beyond(2, 2), 8));
    drain(2000, "link_fairness, link 2 back");
    if (delivered_count[2] == 0)
      fail("link_fairness: link 2 carried nothing after it returned");

    // every link loses its clock twice, and the second loss is flagged like the first
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 6; p++)
        clock_run[p] = 1'b0;
      wait_cycles(200);
      apb_read(REG_FAULT_STATUS, value);
      if (value[5:0] != 6'h3F)
        fail($sformatf("link_fairness: FAULT_STATUS %h after every clock stopped, loss %0d", value, round + 1));
      for (int p = 0; p < 6; p++)
        clock_run[p] = 1'b1;
      wait_cycles(40);
      apb_write(REG_FAULT_STATUS, 32'h3F);
      apb_read(REG_FAULT_STATUS, value);
      if (value[5:0] != 6'h0)
        fail($sformatf("link_fairness: FAULT_STATUS %h after the clocks returned and the bits were cleared", value));
    end

    // a clock-loss interval of 300 cycles, counted in full
    apb_write(REG_WDOG_CLOCK, 32'd300);
    for (int p = 0; p < 6; p++)
      clock_run[p] = 1'b0;
    wait_cycles(200);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5:0] != 6'h0)
      fail($sformatf("link_fairness: FAULT_STATUS %h about 200 cycles into a stop, with WDOG_CLOCK at 300", value));
    wait_cycles(200);
    apb_read(REG_FAULT_STATUS, value);
    if (value[5:0] != 6'h3F)
      fail($sformatf("link_fairness: FAULT_STATUS %h about 430 cycles into a stop, with WDOG_CLOCK at 300", value));
    for (int p = 0; p < 6; p++)
      clock_run[p] = 1'b1;
    wait_cycles(40);
    apb_write(REG_FAULT_STATUS, 32'h3F);
    apb_write(REG_WDOG_CLOCK, 32'd64);

    for (int p = 0; p < 6; p++)
      send(p, packet_to(0, node_beyond((p + 3) % 6, 2), 8));
    drain(3000, "link_fairness, every link back");
  endtask

  function automatic logic [14:0] illegal_node();
    logic [14:0] node;
    bit legal;
    int hops;
    logic [6:0] best;
    logic [6:0] nofar;
    do begin
      node = 15'($urandom);
      route_sets(node_x, node_y, node_z, radius, node, legal, hops, best, nofar);
    end while (legal);
    return node;
  endfunction

  // sequence bit of the next copy that the link model on port sends on channel vc
  function automatic bit next_sequence(input int port, input int vc);
    case (port)
      0: return link[0].u_model.sequence_bit[vc];
      1: return link[1].u_model.sequence_bit[vc];
      2: return link[2].u_model.sequence_bit[vc];
      3: return link[3].u_model.sequence_bit[vc];
      4: return link[4].u_model.sequence_bit[vc];
      default: return link[5].u_model.sequence_bit[vc];
    endcase
  endfunction

  // random traffic over the wrapped surface
  task automatic test_routing();
    bench_packet packet;
    int roll;
    logic [14:0] destination;
    bench_packet fragment;
    bench_packet follower[6];
    logic [31:0] eject_before;

    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 10; i++) begin
        roll = int'($urandom % 100);
        destination = roll < 3 ? illegal_node() : roll < 10 ? pack_node(0, 0, 0) : random_node(5);
        packet = packet_to(int'($urandom % 5 == 0), destination, 8 + int'($urandom % 9), int'($urandom % 4),
                           roll >= 90 ? 0 : roll >= 80 ? 1 : 31, roll >= 75 && roll < 80, roll >= 65 && roll < 75);
        send(p, packet);
      end
    drain(8000, "routing, random");

    // hop limit exactly at the limit and one above it, on every input and channel, back to back
    pause_senders(1'b1);
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 4; i++)
        send(p, packet_to(i % 2, node_beyond((p + 1 + i) % 6, 2), 8, i / 2, i < 2 ? 0 : 1));
    pause_senders(1'b0);
    drain(4000, "routing, hop limits 0 and 1");

    // an idle router takes the lowest-numbered of two best paths
    for (int p = 0; p < 6; p++) begin
      int x0, y0, z0, x1, y1, z1;
      logic [6:0] best;
      logic [6:0] nofar;
      bit legal;
      int hops;
      int lowest;
      port_vector(p, x0, y0, z0);
      port_vector((p + 1) % 6, x1, y1, z1);
      destination = pack_node(2 * x0 + x1, 2 * y0 + y1, 2 * z0 + z1);
      route_sets(node_x, node_y, node_z, radius, destination, legal, hops, best, nofar);
      lowest = -1;
      for (int o = 5; o >= 0; o--)
        if (best[o])
          lowest = o;
      packet = packet_to(0, destination, 8);
      send(LOCAL, packet);
      drain(1000, "routing, two best paths");
      if (records[packet.tag].exit_port != lowest)
        fail($sformatf("routing: packet %0d with best paths %b left on %0d, expected the lowest free one, %0d",
                       packet.tag, best, records[packet.tag].exit_port, lowest));
    end

    // deroute around a busy best path
    send(3, packet_to(0, node_beyond(0, 2), 40));
    wait_cycles(40);
    send(4, packet_to(0, node_beyond(0, 2), 8, 2));
    drain(2000, "routing, deroute");
    if (deroutes == 0)
      fail("routing: no packet was derouted around the busy output 0");

    // port 1 disabled: fault rule and suspect eject
    set_port_ctrl(32'h0000_007D);
    send(3, packet_to(0, node_beyond(1, 2), 8));
    send(4, packet_to(1, node_beyond(1, 2), 8));
    send(5, packet_to(0, node_beyond(1, 2), 8, 0, 31, 1'b0, 1'b1));
    drain(2000, "routing, port disabled");
    set_port_ctrl(32'h0000_007F);
    if (fault_routes < 2)
      fail($sformatf("routing: %0d packets took the fault rule around port 1, expected 2", fault_routes));

    // another node and radius
    apb_write(REG_NODE_ID, 32'h031F_1F02);
    node_x = 2;
    node_y = -1;
    node_z = -1;
    radius = 3;
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 4; i++)
        send(p, packet_to(0, random_node(3), 8, int'($urandom % 3)));
    drain(4000, "routing, radius 3");
    apb_write(REG_NODE_ID, 32'h0401_011E);
    node_x = -2;
    node_y = 1;
    node_z = 1;
    radius = 4;
    for (int p = 0; p < 7; p++)
      for (int i = 0; i < 4; i++)
        send(p, packet_to(0, random_node(4), 8, int'($urandom % 3)));
    drain(4000, "routing, radius 4");
    apb_write(REG_NODE_ID, 32'h0500_0000);
    node_x = 0;
    node_y = 0;
    node_z = 0;
    radius = 5;

    // packets right behind a copy of word 0 alone
    // The copy keeps the claim of its input busy, so the next packet's word 0 waits in the elastic FIFO and
    // its word 1 arrives ahead of the route geometry. That decision is taken from the stored header.
    apb_read(REG_EJECT_COUNT, eject_before);
    for (int v = 0; v < 2; v++) begin
      // the copy carries the crc of no words (0) as word 0, so it must go with sequence bit 0
      for (int p = 0; p < 6; p++)
        if (next_sequence(p, v))
          send(p, packet_to(v, node_beyond((p + 2) % 6, 2), 8));
      drain(1000, "routing, sequence bits before copies of word 0 alone");

      pause_senders(1'b1);
      for (int p = 0; p < 6; p++) begin
        fragment = new(new_tag());
        fragment.vc = v;
        fragment.words.push_back(32'h0);
        fragment.bad_length = 1'b1;
        send(p, fragment);
        follower[p] = packet_to(v, node_beyond((p + 2) % 6, 2), 8, 0, 31);
        send(p, follower[p]);
      end
      pause_senders(1'b0);
      drain(2000, "routing, packets after copies of word 0 alone");

      for (int p = 0; p < 6; p++) begin
        logic [6:0] best;
        logic [6:0] nofar;
        bit legal;
        int hops;
        int exit_port;
        route_sets(node_x, node_y, node_z, radius, follower[p].destination(), legal, hops, best, nofar);
        exit_port = records[follower[p].tag].exit_port;
        if (exit_port < 0 || exit_port == LOCAL || !best[exit_port])
          fail($sformatf("routing: packet %0d with hop limit 31 behind a copy of word 0 alone on input %0d, channel %0d, left on %0d, expected its best path %b",
                         follower[p].tag, p, v, exit_port, best));
      end
    end
    apb_expect(REG_EJECT_COUNT, eject_before, 32'hFFFF, "EJECT_COUNT after packets behind copies of word 0 alone");
    apb_expect(REG_EJECT_COUNT, exceptions, 32'hFFFF, "EJECT_COUNT against the exceptions seen");
  endtask

  string test_name;
  real watchdog_us;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int p = 0; p < 7; p++) begin
      sender_pause[p] = 1'b0;
      sender_timeout_cycles[p] = 600;
      expect_silence[p] = 1'b0;
      early_nack[p] = 0;
      late_nack[p] = 0;
      silent[p] = 0;
      nack_all[p] = 1'b0;
      answer_hold[p] = 0;
      resync_request[p] = 1'b0;
      model_busy[p] = 1'b0;
      interleaves[p] = 0;
      early_nacks_seen[p] = 0;
      late_nacks_seen[p] = 0;
      timeouts_seen[p] = 0;
      delivered_count[p] = 0;
      bad_delivered[p] = 0;
    end
    for (int p = 0; p < 6; p++)
      clock_run[p] = 1'b1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_us = test_name == "flush_last_flit" ? 2000.0 : 250.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    core_reset_sequence();
    $display("note: test %s, core clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "priority": test_priority();
      "contention": test_contention();
      "neighbour_reset": test_neighbour_reset();
      "crc_error": test_crc_error();
      "deadlock": test_deadlock();
      "port_reset": test_port_reset();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "link_fairness": test_link_fairness();
      "routing": test_routing();
      "clock_mark_clear": test_clock_mark_clear();
      "answer_timer_second": test_answer_timer_second();
      "local_reset_end": test_local_reset_end();
      "route_after_core_reset": test_route_after_core_reset();
      "owner_reset_grant": test_owner_reset_grant();
      "disable_cut": test_disable_cut();
      "flush_last_flit": test_flush_last_flit();
      "bad_copy_crc": test_bad_copy_crc();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_check();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  // stop early once a run has failed often enough
  always @(posedge core_clk)
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end

endmodule
