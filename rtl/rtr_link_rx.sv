module rtr_link_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_active,

  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  input  logic        rx_prio,
  input  logic        rx_arb,
  input  logic        rx_ack,
  input  logic        rx_nack,
  input  logic        rx_ackvc,
  input  logic        rx_ackseq,

  output logic        flit_write,
  output logic [17:0] flit_data,
  output logic        answer_write,
  output logic [2:0]  answer_data,
  output logic        arb_level,
  output logic        clock_toggle
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        last_q;
  logic        prio_q;
  logic        ack_q;
  logic        nack_q;
  logic        ackvc_q;
  logic        ackseq_q;
  logic        accept;

  // capture at the pins
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      prio_q <= 1'b0;
      arb_level <= 1'b0;
      ack_q <= 1'b0;
      nack_q <= 1'b0;
      ackvc_q <= 1'b0;
      ackseq_q <= 1'b0;
    end else begin
      data_q <= rx_data;
      valid_q <= rx_valid;
      last_q <= rx_last;
      prio_q <= rx_prio;
      arb_level <= rx_arb;
      ack_q <= rx_ack;
      nack_q <= rx_nack;
      ackvc_q <= rx_ackvc;
      ackseq_q <= rx_ackseq;
    end
  end

  // nothing is taken in until the core half has left reset
  rtr_sync #(.WIDTH(1)) core_active_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_active),
    .q     (accept)
  );

  assign flit_write = valid_q && accept;
  assign flit_data = {prio_q, last_q, data_q};
  assign answer_write = (ack_q || nack_q) && accept;
  assign answer_data = {nack_q, ackvc_q, ackseq_q};

  // edge marker for the clock-loss monitor
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= !clock_toggle;
    end
  end

endmodule
