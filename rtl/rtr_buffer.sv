module rtr_buffer
  import rtr_pkg::*;
#(
  parameter int SLOTS = 40
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [15:0]           cfg_age_interval,
  input  logic [6:0]            port_reset,
  input  logic [6:0]            port_disabled,
  output logic [1:0]            frame_phase,

  input  logic [6:0][1:0]       in_claim_req,
  input  logic [6:0][1:0][14:0] in_claim_sender,
  input  logic [6:0][1:0][14:0] in_claim_dest,
  output logic [6:0][1:0]       in_claim_done,
  output logic [6:0][1:0]       in_claim_ok,
  input  logic [6:0][1:0]       in_word_valid,
  input  logic [6:0][1:0][31:0] in_word_data,
  output logic [6:0][1:0]       in_word_taken,
  input  logic [6:0][1:0]       in_route_valid,
  input  logic [6:0][1:0][6:0]  in_route_best,
  input  logic [6:0][1:0][6:0]  in_route_nofar,
  input  logic [6:0][1:0]       in_route_fault,
  input  logic [6:0][1:0]       in_route_eject,
  input  logic [6:0][1:0]       in_end_valid,
  input  logic [6:0][1:0]       in_end_good,

  input  logic [6:0][1:0]       out_open,
  input  logic [6:0][1:0]       out_word_ready,
  output logic [6:0][1:0]       out_word_valid,
  output logic [6:0][1:0][31:0] out_word_data,
  output logic [6:0][1:0][5:0]  out_word_index,
  output logic [6:0][1:0]       out_word_last,
  output logic [6:0][1:0]       out_word_bad,
  output logic [6:0][1:0]       out_word_nofar,
  output logic [6:0][1:0]       out_word_fault,
  input  logic [6:0][1:0]       out_ack,
  input  logic [6:0][1:0]       out_nack,

  output logic [6:0]            out_wanted,
  output logic                  ev_eject,
  output logic [6:0]            ev_pkt_out
);

  localparam int BANK_SLOTS = SLOTS / NBANKS;

  // frame phase, reset together with the tx_clk divider so phase 0 is a rising tx_clk edge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  logic [SLOTS-1:0]      slot_ready;
  logic [SLOTS-1:0]      slot_bad_next;
  logic [SLOTS-1:0][6:0] slot_best;
  logic [SLOTS-1:0][6:0] slot_nofar;
  logic [SLOTS-1:0]      grant;
  logic [SLOTS-1:0][2:0] grant_output;
  logic [SLOTS-1:0]      grant_second;
  logic [SLOTS-1:0]      grant_nofar;
  logic [SLOTS-1:0]      stall;
  logic [SLOTS-1:0]      present_request;
  logic [6:0]            output_granted;
  logic [6:0][1:0]       issue_last;

  logic [6:0]            port_vc;
  logic [7:0]            bank_vc;
  logic [7:0]            write_enable;
  logic [7:0][7:0]       write_address;
  logic [7:0][6:0]       write_port_next;
  logic [7:0][31:0]      write_data;
  logic [7:0]            read_enable;
  logic [7:0][7:0]       read_address;
  logic [7:0][2:0]       issue_output;
  logic [7:0][5:0]       issue_index;
  logic [7:0]            issue_last_word;
  logic [7:0]            issue_bad;
  logic [7:0]            issue_nofar;
  logic [7:0]            issue_fault;
  logic [SLOTS-1:0]      fresh_read;
  logic [7:0][2:0]       fresh_output;

  logic [7:0]            access_valid;
  logic [7:0][2:0]       access_output;
  logic [7:0]            access_vc;
  logic [7:0][5:0]       access_index;
  logic [7:0]            access_last;
  logic [7:0]            access_bad;
  logic [7:0]            access_nofar;
  logic [7:0]            access_fault;
  logic [7:0][31:0]      read_data;

  logic [6:0]            output_stop;
  logic [6:0]            stop_q;
  logic [6:0]            stop_delayed;
  logic [6:0]            output_hold;

  rtr_slot_table #(
    .SLOTS(SLOTS)
  ) slot_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .cfg_age_interval(cfg_age_interval),
    .port_reset(port_reset),
    .port_disabled(port_disabled),
    .in_claim_req(in_claim_req),
    .in_claim_sender(in_claim_sender),
    .in_claim_dest(in_claim_dest),
    .in_claim_done(in_claim_done),
    .in_claim_ok(in_claim_ok),
    .in_word_valid(in_word_valid),
    .in_word_taken(in_word_taken),
    .in_route_valid(in_route_valid),
    .in_route_best(in_route_best),
    .in_route_nofar(in_route_nofar),
    .in_route_fault(in_route_fault),
    .in_route_eject(in_route_eject),
    .in_end_valid(in_end_valid),
    .in_end_good(in_end_good),
    .out_word_ready(out_word_ready),
    .out_ack(out_ack),
    .out_nack(out_nack),
    .slot_ready(slot_ready),
    .slot_bad_next(slot_bad_next),
    .slot_best(slot_best),
    .slot_nofar(slot_nofar),
    .grant(grant),
    .grant_output(grant_output),
    .grant_second(grant_second),
    .grant_nofar(grant_nofar),
    .stall(stall),
    .present_request(present_request),
    .output_granted(output_granted),
    .issue_last(issue_last),
    .port_vc(port_vc),
    .bank_vc(bank_vc),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_port_next(write_port_next),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_output(issue_output),
    .read_index(issue_index),
    .read_last(issue_last_word),
    .read_bad(issue_bad),
    .read_nofar(issue_nofar),
    .read_fault(issue_fault),
    .fresh_read(fresh_read),
    .fresh_output(fresh_output),
    .out_wanted(out_wanted),
    .ev_eject(ev_eject),
    .ev_pkt_out(ev_pkt_out)
  );

  rtr_output_allocator #(
    .SLOTS(SLOTS)
  ) allocator (
    .clk(core_clk),
    .rst_n(rst_n),
    .port_reset(port_reset),
    .port_disabled(port_disabled),
    .out_open(out_open),
    .out_ack(out_ack),
    .out_nack(out_nack),
    .slot_ready(slot_ready),
    .slot_bad_next(slot_bad_next),
    .slot_best(slot_best),
    .slot_nofar(slot_nofar),
    .issue_last(issue_last),
    .output_granted(output_granted),
    .grant(grant),
    .grant_output(grant_output),
    .grant_second(grant_second),
    .grant_nofar(grant_nofar),
    .stall(stall),
    .present_request(present_request)
  );

  rtr_entry_switch entry_switch (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_word_data(in_word_data),
    .port_vc(port_vc),
    .write_port_next(write_port_next),
    .write_data(write_data)
  );

  for (genvar b = 0; b < NBANKS; b++) begin : g_bank
    rtr_bank #(
      .SLOTS(BANK_SLOTS),
      .SLOT_ROWS(WORDS_MAX)
    ) bank (
      .clk(core_clk),
      .rst_n(rst_n),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b]),
      .issue_enable(read_enable[b]),
      .issue_address(read_address[b]),
      .issue_output(issue_output[b]),
      .issue_vc(bank_vc[b]),
      .issue_index(issue_index[b]),
      .issue_last(issue_last_word[b]),
      .issue_bad(issue_bad[b]),
      .issue_nofar(issue_nofar[b]),
      .issue_fault(issue_fault[b]),
      .fresh_read(fresh_read[b * BANK_SLOTS +: BANK_SLOTS]),
      .fresh_output(fresh_output[b]),
      .access_valid(access_valid[b]),
      .access_output(access_output[b]),
      .access_vc(access_vc[b]),
      .access_index(access_index[b]),
      .access_last(access_last[b]),
      .access_bad(access_bad[b]),
      .access_nofar(access_nofar[b]),
      .access_fault(access_fault[b]),
      .read_data(read_data[b])
    );
  end

  // Reads already in the banks when an output is reset or disabled never reach it. A read
  // reaches the port three cycles after its issue, and the exit switch drops its word when the
  // reset or disable was seen in any of the three cycles before.
  assign output_stop = port_reset | port_disabled;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= '0;
      stop_delayed <= '0;
    end else begin
      stop_q <= output_stop;
      stop_delayed <= stop_q;
    end
  end

  assign output_hold = output_stop | stop_q | stop_delayed;

  rtr_exit_switch exit_switch (
    .clk(core_clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_output(access_output),
    .access_vc(access_vc),
    .access_index(access_index),
    .access_last(access_last),
    .access_bad(access_bad),
    .access_nofar(access_nofar),
    .access_fault(access_fault),
    .read_data(read_data),
    .output_hold(output_hold),
    .out_word_valid(out_word_valid),
    .out_word_data(out_word_data),
    .out_word_index(out_word_index),
    .out_word_last(out_word_last),
    .out_word_bad(out_word_bad),
    .out_word_nofar(out_word_nofar),
    .out_word_fault(out_word_fault)
  );

endmodule
