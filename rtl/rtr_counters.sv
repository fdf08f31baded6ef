module rtr_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic [4:0]  cfg_node_x,
  output logic [4:0]  cfg_node_y,
  output logic [4:0]  cfg_node_z,
  output logic [2:0]  cfg_radius,
  output logic [6:0]  cfg_port_enable,
  output logic [6:0]  cfg_port_reset,
  output logic [15:0] cfg_wdog_flit,
  output logic [15:0] cfg_wdog_answer,
  output logic [15:0] cfg_wdog_clock,
  output logic [15:0] cfg_age_interval,
  output logic [5:0]  link_faulty,
  output logic        fault_irq,

  input  logic [5:0]  fault_set_link,
  input  logic [6:0]  ev_pkt_in,
  input  logic [6:0]  ev_pkt_out,
  input  logic [6:0]  ev_nack_sent,
  input  logic [6:0]  ev_crc_err,
  input  logic [5:0]  ev_wdog,
  input  logic [5:0]  ev_answer_timeout,
  input  logic        ev_eject
);

  localparam logic [31:0] IDENTITY = 32'h5254_5201;
  localparam int COUNTERS = 35;

  // address decode
  logic        aligned;
  logic [9:0]  word;
  logic        hit_node;
  logic        hit_port;
  logic        hit_status;
  logic        hit_enable;
  logic        hit_flit;
  logic        hit_answer;
  logic        hit_clock;
  logic        hit_age;
  logic [COUNTERS-1:0] hit_counter;

  assign aligned = reg_addr[1:0] == 2'b00;
  assign word = reg_addr[11:2];
  assign hit_node = aligned & (word == 10'h001);
  assign hit_port = aligned & (word == 10'h002);
  assign hit_status = aligned & (word == 10'h003);
  assign hit_enable = aligned & (word == 10'h004);
  assign hit_flit = aligned & (word == 10'h005);
  assign hit_answer = aligned & (word == 10'h006);
  assign hit_clock = aligned & (word == 10'h007);
  assign hit_age = aligned & (word == 10'h008);

  // counters 0-27: four groups of seven ports from 0x100, 28-33: watchdog
  // events of six ports at 0x180, 34: ejects at 0x1A0
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 7; p++) begin
        hit_counter[g * 7 + p] = aligned & (word == 10'h040 + 10'(g * 8 + p));
      end
    end
    for (int p = 0; p < 6; p++) begin
      hit_counter[28 + p] = aligned & (word == 10'(10'h060 + p));
    end
    hit_counter[34] = aligned & (word == 10'h068);
  end

  logic write;

  assign write = reg_req & reg_write;

  // configuration
  logic [12:0] irq_enable;
  logic [5:0]  timeout_seen;
  logic        eject_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_node_x <= 5'd0;
      cfg_node_y <= 5'd0;
      cfg_node_z <= 5'd0;
      cfg_radius <= 3'd5;
      cfg_port_enable <= 7'h7F;
      cfg_port_reset <= 7'h00;
      irq_enable <= '0;
      cfg_wdog_flit <= 16'd256;
      cfg_wdog_answer <= 16'd1024;
      cfg_wdog_clock <= 16'd64;
      cfg_age_interval <= 16'd4096;
    end else if (write) begin
      if (hit_node) begin
        cfg_node_x <= reg_wdata[4:0];
        cfg_node_y <= reg_wdata[12:8];
        cfg_node_z <= reg_wdata[20:16];
        cfg_radius <= reg_wdata[26:24];
      end
      if (hit_port) begin
        cfg_port_enable <= reg_wdata[6:0];
        cfg_port_reset <= reg_wdata[14:8];
      end
      if (hit_enable) begin
        irq_enable <= {reg_wdata[16], reg_wdata[13:8], reg_wdata[5:0]};
      end
      if (hit_flit) begin
        cfg_wdog_flit <= reg_wdata[15:0];
      end
      if (hit_answer) begin
        cfg_wdog_answer <= reg_wdata[15:0];
      end
      if (hit_clock) begin
        cfg_wdog_clock <= reg_wdata[15:0];
      end
      if (hit_age) begin
        cfg_age_interval <= reg_wdata[15:0];
      end
    end
  end

  // fault status
  // A status event in the same cycle as a write of 1 to its bit stays set,
  // so that no fault is lost.
  logic [12:0] status;
  logic [12:0] status_clear;
  logic [12:0] status_set;

  assign status_clear = {13{write & hit_status}} & {reg_wdata[16], reg_wdata[13:8], reg_wdata[5:0]};
  assign status_set = {ev_eject, ev_answer_timeout, fault_set_link};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      fault_irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      fault_irq <= |(status & irq_enable);
    end
  end

  assign link_faulty = status[5:0];
  assign timeout_seen = status[11:6];
  assign eject_seen = status[12];

  // event counters; a write in the same cycle as an event wins
  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][1:0]  increment;

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      increment[p] = {1'b0, ev_pkt_in[p]};
      increment[7 + p] = {1'b0, ev_pkt_out[p]};
      increment[14 + p] = {1'b0, ev_nack_sent[p]};
      increment[21 + p] = {1'b0, ev_crc_err[p]};
    end
    for (int p = 0; p < 6; p++) begin
      increment[28 + p] = {1'b0, ev_wdog[p]} + {1'b0, ev_answer_timeout[p]};
    end
    increment[34] = {1'b0, ev_eject};
  end

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write & hit_counter[i]) begin
          count[i] <= reg_wdata[15:0];
        end else if (increment[i] != 2'd0) begin
          count[i] <= count[i] + {14'd0, increment[i]};
        end
      end
    end
  end

  // read data, answered in the cycle of the request
  always_comb begin
    reg_rdata = '0;
    if (aligned & (word == 10'h000)) begin
      reg_rdata = IDENTITY;
    end
    if (hit_node) begin
      reg_rdata = {5'd0, cfg_radius, 3'd0, cfg_node_z, 3'd0, cfg_node_y, 3'd0, cfg_node_x};
    end
    if (hit_port) begin
      reg_rdata = {17'd0, cfg_port_reset, 1'b0, cfg_port_enable};
    end
    if (hit_status) begin
      reg_rdata = {15'd0, eject_seen, 2'd0, timeout_seen, 2'd0, link_faulty};
    end
    if (hit_enable) begin
      reg_rdata = {15'd0, irq_enable[12], 2'd0, irq_enable[11:6], 2'd0, irq_enable[5:0]};
    end
    if (hit_flit) begin
      reg_rdata = {16'd0, cfg_wdog_flit};
    end
    if (hit_answer) begin
      reg_rdata = {16'd0, cfg_wdog_answer};
    end
    if (hit_clock) begin
      reg_rdata = {16'd0, cfg_wdog_clock};
    end
    if (hit_age) begin
      reg_rdata = {16'd0, cfg_age_interval};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_counter[i]) begin
        reg_rdata = {16'd0, count[i]};
      end
    end
  end

  assign reg_ack = reg_req;

endmodule
