module rtr_link_watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        monitor_rst_n,
  input  logic        hold_rst_n,
  input  logic        slice_live,
  input  logic [15:0] cfg_wdog_flit,
  input  logic [15:0] cfg_wdog_clock,

  input  logic        packet_open,
  input  logic        flit_seen,
  input  logic        clock_toggle,
  input  logic        answer_timeout,
  input  logic        answer_seen,

  output logic        close,
  output logic        ev_wdog,
  output logic        fault_set_link
);

  logic [15:0] flit_timer;
  logic        flit_expired;
  logic        flit_due;
  logic        flit_due_r;
  logic        flit_due_next;
  logic        flit_overdue;
  logic        clock_close;
  logic        expired;
  logic        toggle_synced;
  logic        toggle_previous;
  logic        clock_edge;
  logic [15:0] clock_timer;
  logic        clock_lost;
  logic        clock_due;
  logic        clock_expired;
  logic        clock_expired_r;
  logic        clock_edge_next;
  logic        clock_due_next;
  logic        clock_lost_next;
  logic [1:0]  timeout_run;
  logic [1:0]  timeout_run_r;
  logic        answer_fault;
  logic        flit_watch;
  logic        clock_watch;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign flit_due = slice_live ? flit_due_r : '0;
  assign clock_expired = slice_live ? clock_expired_r : '0;
  assign timeout_run = slice_live ? timeout_run_r : '0;

  // an interval of 0 turns its timeout off
  assign flit_watch = cfg_wdog_flit != 16'd0;
  assign clock_watch = cfg_wdog_clock != 16'd0;

  // stopped packet
  // the interval compares are registered, so a timeout fires one cycle after its count is reached. flit_due
  // is set only after a cycle with the packet open and no flit, and nothing else closes the packet in
  // between, so the packet is still open whenever flit_due is set. flit_seen leaves out close, since
  // expired clears the timer and flit_overdue in that cycle anyway
  assign flit_expired = flit_due;
  assign flit_overdue = packet_open && !expired && flit_watch && flit_timer >= cfg_wdog_flit;
  assign flit_due_next = flit_overdue && !flit_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_timer <= '0;
      flit_due_r <= 1'b0;
    end else begin
      flit_due_r <= flit_due_next;
      if (flit_seen || !packet_open || expired) begin
        flit_timer <= '0;
      end else if (flit_timer != 16'hFFFF) begin
        flit_timer <= flit_timer + 16'd1;
      end
    end
  end

  // clock loss, on its own reset so that it also sees a neighbour whose clock never started
  rtr_sync #(.WIDTH(1)) toggle_sync_stage (
    .clk   (clk),
    .rst_n (monitor_rst_n),
    .d     (clock_toggle),
    .q     (toggle_synced)
  );

  // the timeout is registered from its next state, which also loads close below. the timer still holds
  // its count in the cycle after an edge, when clock_edge clears it, so that cycle is left out too
  assign clock_edge_next = toggle_previous != toggle_synced;
  assign clock_due_next = !clock_edge_next && !clock_edge && clock_watch && clock_timer >= cfg_wdog_clock;

  always_comb begin
    clock_lost_next = clock_lost;
    if (clock_edge) begin
      clock_lost_next = 1'b0;
    end else if (clock_watch && clock_due) begin
      clock_lost_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      toggle_previous <= 1'b0;
      clock_edge <= 1'b0;
      clock_timer <= '0;
      clock_lost <= 1'b0;
      clock_due <= 1'b0;
      clock_expired_r <= 1'b0;
    end else begin
      toggle_previous <= toggle_synced;
      clock_edge <= clock_edge_next;
      clock_due <= clock_due_next;
      clock_lost <= clock_lost_next;
      clock_expired_r <= clock_close;
      if (clock_edge) begin
        clock_timer <= '0;
      end else if (!clock_watch) begin
        clock_timer <= '0;
      end else if (!clock_due && clock_timer != 16'hFFFF) begin
        clock_timer <= clock_timer + 16'd1;
      end
    end
  end

  // answer timeouts in a row
  // any answer resets the run, stale ones included, because it shows that the back channel works
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_run_r <= '0;
    end else if (answer_seen) begin
      timeout_run_r <= '0;
    end else if (answer_timeout) begin
      timeout_run_r <= timeout_run + 2'd1;
    end
  end

  assign answer_fault = answer_timeout && timeout_run == 2'd3;

  // events
  assign expired = flit_expired || clock_expired;

  // close goes to the assembler from a register of its own, loaded with the next state of both timeouts,
  // so that it can be placed there. flit_seen comes late from the assembler and only selects. while the
  // slice is held in reset the packet is not open and the assembler ignores close
  assign clock_close = clock_due_next && !clock_lost_next;

  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      close <= 1'b0;
    end else begin
      close <= flit_seen ? clock_close : flit_overdue || clock_close;
    end
  end

  // events leave the port from registers that a port reset leaves alone
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      ev_wdog <= 1'b0;
      fault_set_link <= 1'b0;
    end else begin
      ev_wdog <= flit_expired || (clock_expired && packet_open);
      fault_set_link <= clock_expired || answer_fault;
    end
  end

endmodule
