module rtr_apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        core_clk,
  input  logic        handshake_rst_n,
  input  logic        handshake_clear,
  input  logic        fault_irq,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  logic        waiting;
  logic        start;
  logic        abort;
  logic        ready;
  logic        done;
  logic        blocked;
  logic [31:0] response;

  // transfer control
  // A transfer starts in its setup phase. While the core registers are in
  // reset it completes in the first access cycle with an error.
  assign start = apb_psel & ~apb_pready & ~waiting & ~blocked & ready;
  assign abort = waiting & ~done & blocked;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        waiting <= 1'b1;
      end else if (waiting & done) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
      end else if (abort) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (apb_psel & ~apb_pready & ~waiting & blocked) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end
    end
  end

  assign apb_prdata = apb_pslverr ? 32'd0 : response;

  // register access in the core domain
  rtr_handshake #(
    .REQUEST_WIDTH(45),
    .RESPONSE_WIDTH(32)
  ) handshake (
    .request_clk(pclk),
    .request_rst_n(presetn_sync),
    .start(start),
    .abort(abort),
    .request_data({apb_pwrite, apb_paddr, apb_pwdata}),
    .ready(ready),
    .done(done),
    .response_data(response),
    .blocked(blocked),
    .answer_clk(core_clk),
    .answer_rst_n(handshake_rst_n),
    .answer_clear(handshake_clear),
    .access(reg_req),
    .access_data({reg_write, reg_addr, reg_wdata}),
    .access_done(reg_ack),
    .access_response(reg_rdata)
  );

  // interrupt
  rtr_sync #(.WIDTH(1)) irq_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d(fault_irq),
    .q(irq)
  );

endmodule
