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

  logic accept;

  // nothing is taken in until the core half has left reset
  rtr_sync #(.WIDTH(1)) core_active_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_active),
    .q     (accept)
  );

  // the fifo entries are the capture registers at the pins
  assign flit_write = rx_valid && accept;
  assign flit_data = {rx_prio, rx_last, rx_data};
  assign answer_write = (rx_ack || rx_nack) && accept;
  assign answer_data = {rx_nack, rx_ackvc, rx_ackseq};

  // a level from the neighbour's flop, taken by the core synchronizer directly
  assign arb_level = rx_arb;

  // edge marker for the clock-loss monitor
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      clock_toggle <= 1'b0;
    end else begin
      clock_toggle <= !clock_toggle;
    end
  end

endmodule
