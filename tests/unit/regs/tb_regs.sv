`timescale 1ns / 1ps

module tb_regs;

  logic        pclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        presetn = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        fault_irq;

  logic [4:0]  cfg_node_x;
  logic [4:0]  cfg_node_y;
  logic [4:0]  cfg_node_z;
  logic [2:0]  cfg_radius;
  logic [6:0]  cfg_port_enable;
  logic [6:0]  cfg_port_reset;
  logic [15:0] cfg_wdog_flit;
  logic [15:0] cfg_wdog_answer;
  logic [15:0] cfg_wdog_clock;
  logic [15:0] cfg_age_interval;
  logic [5:0]  link_faulty;
  logic [5:0]  fault_set_link = '0;
  logic [6:0]  ev_pkt_in = '0;
  logic [6:0]  ev_pkt_out = '0;
  logic [6:0]  ev_nack_sent = '0;
  logic [6:0]  ev_crc_err = '0;
  logic [5:0]  ev_wdog = '0;
  logic [5:0]  ev_answer_timeout = '0;
  logic        ev_eject = 1'b0;

  // unrelated clocks: pclk 50 MHz, core_clk about 137 MHz
  always #10.0 pclk = ~pclk;
  always #3.65 core_clk = ~core_clk;

  // reset synchronizers as the top level builds them
  logic [1:0] preset_stages;
  logic [1:0] core_stages;
  logic [1:0] handshake_stages;
  logic       presetn_sync;
  logic       core_rst_n;
  logic       handshake_rst_n;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      preset_stages <= '0;
    end else begin
      preset_stages <= {preset_stages[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_stages <= '0;
    end else begin
      core_stages <= {core_stages[0], 1'b1};
    end
  end

  logic [1:0] apb_seen_stages;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      handshake_stages <= '0;
    end else begin
      handshake_stages <= {handshake_stages[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      apb_seen_stages <= '0;
    end else begin
      apb_seen_stages <= {apb_seen_stages[0], presetn};
    end
  end

  assign presetn_sync = preset_stages[1];
  assign core_rst_n = core_stages[1];
  assign handshake_rst_n = handshake_stages[1];

  rtr_apb_regs apb (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .core_clk(core_clk),
    .handshake_rst_n(handshake_rst_n),
    .handshake_clear(!apb_seen_stages[1]),
    .fault_irq(fault_irq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  rtr_counters registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .count_rst_n(core_rst_n),
    .*
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // one APB transfer: setup phase, then access phase until pready
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    transfer(1'b1, address, data, unused, error, waits);
    checks++;
    if (error) begin
      fail($sformatf("write %h: pslverr", address));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    int waits;
    transfer(1'b0, address, 32'd0, value, error, waits);
    checks++;
    if (error) begin
      fail($sformatf("read %h: pslverr", address));
    end else if (value !== expected) begin
      fail($sformatf("read %h: %h, expected %h", address, value, expected));
    end
    if (waits < 2) begin
      fail($sformatf("read %h: %0d wait states", address, waits));
    end
  endtask

  task automatic pulse_core(ref logic [6:0] events, input int port, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      events[port] = 1'b1;
      @(negedge core_clk);
      events[port] = 1'b0;
    end
  endtask

  // a write in the same core cycle as an increment must leave the written value
  int same_cycle_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && reg_req && reg_write && reg_addr == 12'h100 && ev_pkt_in[0]) begin
      logic [15:0] written;
      written = reg_wdata[15:0];
      @(negedge core_clk);
      same_cycle_writes++;
      if (registers.count[0] !== written) begin
        fail($sformatf("write against increment: counter %h, written %h", registers.count[0], written));
      end
    end
  end

  // every core register access is exactly one request pulse
  int core_accesses = 0;

  always @(posedge core_clk) begin
    if (reg_req) begin
      core_accesses++;
    end
  end

  logic [31:0] value;
  logic        error;
  int          waits;
  int          accesses_at_reset;
  logic        cut_error;
  int          refused_cuts = 0;

  initial begin
    #100;
    presetn = 1'b1;
    rst_n = 1'b1;
    #200;

    // identity and reset values
    read_check(12'h000, 32'h5254_5201);
    read_check(12'h004, 32'h0500_0000);
    read_check(12'h008, 32'h0000_007F);
    read_check(12'h00C, 32'h0000_0000);
    read_check(12'h010, 32'h0000_0000);
    read_check(12'h014, 32'd256);
    read_check(12'h018, 32'd1024);
    read_check(12'h01C, 32'd64);
    read_check(12'h020, 32'd4096);
    for (int a = 12'h100; a <= 12'h1A0; a += 4) begin
      if (a < 12'h198 || a == 12'h1A0) begin
        read_check(12'(a), 32'd0);
      end
    end

    // field masks
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_check(12'h004, 32'h071F_1F1F);
    write_ok(12'h004, 32'h0302_1E01);
    read_check(12'h004, 32'h0302_1E01);
    if (cfg_node_x !== 5'd1 || cfg_node_y !== 5'h1E || cfg_node_z !== 5'd2 || cfg_radius !== 3'd3) begin
      fail("NODE_ID outputs");
    end
    write_ok(12'h008, 32'hFFFF_FFFF);
    read_check(12'h008, 32'h0000_7F7F);
    write_ok(12'h008, 32'h0000_027E);
    if (cfg_port_enable !== 7'h7E || cfg_port_reset !== 7'h02) begin
      fail("PORT_CTRL outputs");
    end
    write_ok(12'h014, 32'hABCD_1234);
    read_check(12'h014, 32'h0000_1234);
    write_ok(12'h018, 32'h0000_0010);
    write_ok(12'h01C, 32'h0000_0020);
    write_ok(12'h020, 32'h0000_0030);
    if (cfg_wdog_flit !== 16'h1234 || cfg_wdog_answer !== 16'h10 || cfg_wdog_clock !== 16'h20 || cfg_age_interval !== 16'h30) begin
      fail("interval outputs");
    end
    // 0 turns a watchdog timeout off, so it must reach the ports as 0
    write_ok(12'h014, 32'h0000_0000);
    write_ok(12'h018, 32'h0000_0000);
    write_ok(12'h01C, 32'h0000_0000);
    read_check(12'h014, 32'd0);
    read_check(12'h018, 32'd0);
    read_check(12'h01C, 32'd0);
    if (cfg_wdog_flit !== 16'h0 || cfg_wdog_answer !== 16'h0 || cfg_wdog_clock !== 16'h0) begin
      fail("interval outputs of 0");
    end
    write_ok(12'h010, 32'hFFFF_FFFF);
    read_check(12'h010, 32'h0001_3F3F);
    write_ok(12'h010, 32'h0000_0000);

    // undefined and unaligned addresses read 0, take no write, give no error
    write_ok(12'h024, 32'hFFFF_FFFF);
    read_check(12'h024, 32'd0);
    read_check(12'h198, 32'd0);
    read_check(12'h1A4, 32'd0);
    read_check(12'hFFC, 32'd0);
    write_ok(12'h006, 32'hFFFF_FFFF);
    read_check(12'h006, 32'd0);
    read_check(12'h004, 32'h0302_1E01);
    write_ok(12'h101, 32'h0000_FFFF);
    read_check(12'h100, 32'd0);

    // counters
    pulse_core(ev_pkt_in, 3, 5);
    pulse_core(ev_pkt_out, 6, 2);
    pulse_core(ev_nack_sent, 0, 3);
    pulse_core(ev_crc_err, 5, 1);
    @(negedge core_clk);
    ev_wdog[2] = 1'b1;
    ev_answer_timeout[2] = 1'b1;
    @(negedge core_clk);
    ev_wdog[2] = 1'b0;
    ev_answer_timeout[2] = 1'b0;
    ev_eject = 1'b1;
    @(negedge core_clk);
    ev_eject = 1'b0;
    read_check(12'h10C, 32'd5);
    read_check(12'h138, 32'd2);
    read_check(12'h140, 32'd3);
    read_check(12'h174, 32'd1);
    read_check(12'h188, 32'd2);
    read_check(12'h1A0, 32'd1);
    write_ok(12'h10C, 32'h0000_FFFF);
    pulse_core(ev_pkt_in, 3, 2);
    read_check(12'h10C, 32'd1);

    // status: answer timeouts and the eject above are sticky
    read_check(12'h00C, 32'h0001_0400);

    // write against increment: events every core cycle while writing
    @(negedge core_clk);
    ev_pkt_in[0] = 1'b1;
    write_ok(12'h100, 32'h0000_1234);
    write_ok(12'h100, 32'h0000_4321);
    @(negedge core_clk);
    ev_pkt_in[0] = 1'b0;
    if (same_cycle_writes != 2) begin
      fail($sformatf("%0d writes met an increment, expected 2", same_cycle_writes));
    end

    // link faults, write 1 to clear, interrupt
    @(negedge core_clk);
    fault_set_link = 6'b100101;
    @(negedge core_clk);
    fault_set_link = '0;
    @(negedge core_clk);
    if (link_faulty !== 6'b100101) begin
      fail("link_faulty not set");
    end
    read_check(12'h00C, 32'h0001_0425);
    if (irq !== 1'b0) begin
      fail("irq without enable");
    end
    write_ok(12'h010, 32'h0000_0004);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1) begin
      fail("irq not raised");
    end
    write_ok(12'h00C, 32'h0001_0404);
    read_check(12'h00C, 32'h0000_0021);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq not cleared");
    end
    if (link_faulty !== 6'b100001) begin
      fail("link_faulty not cleared");
    end

    // core reset: an access completes at once with an error, and a write
    // made during the reset is never performed later
    write_ok(12'h014, 32'h0000_0099);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    accesses_at_reset = core_accesses;
    transfer(1'b0, 12'h000, 32'd0, value, error, waits);
    checks++;
    if (!error || waits != 0 || value !== 32'd0) begin
      fail($sformatf("read in core reset: error %b waits %0d data %h", error, waits, value));
    end
    transfer(1'b1, 12'h014, 32'h0000_5555, value, error, waits);
    checks++;
    if (!error || waits != 0) begin
      fail("write in core reset not refused at once");
    end
    rst_n = 1'b1;

    // access in the first cycle after the reset ends; retried until the
    // release has crossed, it must then read the reset value
    for (int attempt = 0; attempt < 10; attempt++) begin
      transfer(1'b0, 12'h014, 32'd0, value, error, waits);
      if (!error) begin
        break;
      end
    end
    checks++;
    if (error || value !== 32'd256) begin
      fail($sformatf("after core reset: error %b value %h", error, value));
    end
    if (core_accesses != accesses_at_reset + 1) begin
      fail($sformatf("%0d core accesses after reset, expected 1", core_accesses - accesses_at_reset));
    end
    read_check(12'h10C, 32'd0);

    // core reset of a single core cycle at every point of a transfer
    for (int offset = 0; offset < 16; offset++) begin
      fork
        transfer(1'b1, 12'h020, 32'(offset + 16'h70), value, error, waits);
        begin
          @(posedge pclk);
          repeat (offset) @(negedge core_clk);
          rst_n = 1'b0;
          @(negedge core_clk);
          rst_n = 1'b1;
        end
      join
      cut_error = error;
      if (cut_error) begin
        refused_cuts++;
      end
      for (int attempt = 0; attempt < 10; attempt++) begin
        transfer(1'b0, 12'h000, 32'd0, value, error, waits);
        if (!error) begin
          break;
        end
      end
      checks++;
      if (error || value !== 32'h5254_5201) begin
        fail("no recovery after a short core reset");
      end

      // a refused write is never performed after the reset; a completed one
      // may have landed before the reset cleared it
      transfer(1'b0, 12'h020, 32'd0, value, error, waits);
      checks++;
      if (cut_error && value !== 32'd4096) begin
        fail($sformatf("offset %0d: write refused in a core reset was performed later: %h", offset, value));
      end
      if (!cut_error && value !== 32'd4096 && value !== 32'(offset + 16'h70)) begin
        fail($sformatf("offset %0d: AGE_INTERVAL after cut write: %h", offset, value));
      end
    end
    $display("short core resets: %0d of 16 cut transfers ended with pslverr", refused_cuts);

    // presetn alone in the middle of a transfer: configuration and counters stay
    write_ok(12'h004, 32'h0500_0102);
    pulse_core(ev_pkt_out, 1, 4);
    fork
      begin
        transfer(1'b1, 12'h018, 32'h0000_0AAA, value, error, waits);
      end
      begin
        repeat (2) @(posedge pclk);
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        presetn = 1'b1;
      end
    join_any
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (cfg_node_x !== 5'd2 || cfg_node_y !== 5'd1 || cfg_radius !== 3'd5) begin
      fail("presetn changed NODE_ID");
    end
    read_check(12'h004, 32'h0500_0102);
    read_check(12'h124, 32'd4);
    read_check(12'h014, 32'd256);

    // presetn alone while idle, then an access in the first cycle after it
    @(posedge pclk);
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    presetn = 1'b1;
    read_check(12'h000, 32'h5254_5201);
    read_check(12'h124, 32'd4);

    if (errors == 0) begin
      $display("PASS regs: %0d checks, %0d core accesses", checks, core_accesses);
      $finish;
    end else begin
      $display("FAIL regs: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
