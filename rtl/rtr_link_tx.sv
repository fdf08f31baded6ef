module rtr_link_tx #(
  parameter bit OWNER = 1'b1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             flush,
  input  logic             flush_next,
  input  logic             hold_rst_n,
  input  logic             slice_live,
  input  logic             port_enable,

  input  logic [1:0]       out_word_valid,
  input  logic [1:0][31:0] out_word_data,
  input  logic [1:0][5:0]  out_word_index,
  input  logic [1:0]       out_word_last,
  input  logic [1:0]       out_word_bad,
  input  logic [1:0]       out_word_nofar,
  input  logic [1:0]       out_word_fault,
  output logic [1:0]       out_word_ready,
  input  logic [1:0]       next_seq,

  output logic             update,
  output logic             egress_waiting,
  output logic [1:0]       last_sent,

  input  logic             peer_arb,
  input  logic             arb_fresh,
  input  logic             want_send,
  input  logic             peer_end,
  input  logic             rx_recent,
  input  logic             cut,
  output logic             discard,

  input  logic             answer_valid,
  input  logic             answer_negative,
  input  logic             answer_vc,
  input  logic             answer_bit,

  output logic             clk_out,
  output logic [15:0]      tx_data,
  output logic             tx_valid,
  output logic             tx_last,
  output logic             tx_prio,
  output logic             tx_oe,
  output logic             tx_arb,
  output logic             tx_ack,
  output logic             tx_nack,
  output logic             tx_ackvc,
  output logic             tx_ackseq
);

  // egress entry fields
  localparam int E_LAST = 32;
  localparam int E_BAD = 33;
  localparam int E_FIRST = 34;
  localparam int E_SECOND = 35;
  localparam int E_NOFAR = 36;
  localparam int E_FAULT = 37;
  localparam int E_SEQ = 38;

  typedef enum logic [1:0] {
    WAIT,
    IDLE,
    DRIVE,
    HANDOVER
  } turn_t;

  logic                  tx_toggle;
  logic                  tx_toggle_r;
  logic                  toggle_seen;
  logic                  toggle_seen_r;
  logic                  abort;
  logic                  abort_r;
  logic                  abort_next;
  logic [1:0][3:0][38:0] egress;
  logic [1:0][2:0]       write_ptr;
  logic [1:0][2:0]       write_ptr_r;
  logic [1:0][2:0]       read_ptr;
  logic [1:0][2:0]       read_ptr_r;
  logic [1:0]            sent_toggle;
  logic [1:0]            sent_toggle_r;
  logic [1:0]            sent_seen;
  logic [1:0]            sent_seen_r;
  logic [1:0][38:0]      arriving;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign toggle_seen = slice_live ? toggle_seen_r : '0;
  assign abort = slice_live ? abort_r : '0;
  assign write_ptr = slice_live ? write_ptr_r : '0;
  assign sent_seen = slice_live ? sent_seen_r : '0;
  assign tx_toggle = slice_live ? tx_toggle_r : '0;
  assign read_ptr = slice_live ? read_ptr_r : '0;
  assign sent_toggle = slice_live ? sent_toggle_r : '0;

  turn_t                 turn;
  logic [2:0]            quiet;
  logic [6:0]            silence;
  logic                  resync;
  logic                  resync_r;
  logic                  owed;
  logic                  peer_sending;
  logic [1:0]            open_packet;
  logic                  high_pending;
  logic                  high_pending_r;
  logic                  high_prio;
  logic [9:0]            valid_run;
  logic [1:0]            available;
  logic                  boundary;
  logic                  start_permit;
  logic                  start_open;
  logic                  continue_permit;
  logic [1:0]            embed_permit;
  logic                  embed_open;
  logic [1:0]            eligible;
  logic [1:0]            eligible_open;
  logic                  load;
  logic                  load_open;
  logic                  load_vc;
  logic [1:0][38:0]      head_entry;
  logic [1:0][31:0]      head_word;
  logic                  release_turn;
  logic [1:0][31:0]      crc_state;
  logic [31:0]           crc_next;
  logic [1:0][31:0]      crc_value;
  logic                  crc_follow;
  logic                  crc_first;
  logic [15:0]           crc_flit;
  logic                  crc_vc;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign resync = slice_live ? resync_r : '1;
  assign high_pending = slice_live ? high_pending_r : '0;

  // core edges that are not tx edges
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen_r <= 1'b0;
    end else begin
      toggle_seen_r <= tx_toggle;
    end
  end

  assign update = tx_toggle != toggle_seen;

  assign abort_next = update ? !port_enable : abort;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_r <= 1'b0;
    end else begin
      abort_r <= abort_next;
    end
  end

  // egress write
  // words from the exit switch go straight into the fifo entries, because they cross the die from the
  // bank column. the header is updated on the way out
  for (genvar v = 0; v < 2; v++) begin : channel

    logic [2:0] write_next;
    logic [2:0] read_next;
    logic [2:0] used_next;

    assign arriving[v] = {next_seq[v], out_word_fault[v], out_word_nofar[v], out_word_index[v] == 6'd1,
                          out_word_index[v] == 6'd0, out_word_bad[v], out_word_last[v], out_word_data[v]};

    // room for two more words, registered from the pointers of the next cycle because the ready crosses
    // the die to the buffer. the read pointer moves only at a tx edge, which is the next edge when update
    // is low, and there it follows the serializer below
    assign write_next = out_word_valid[v] && !abort && !flush ? write_ptr[v] + 3'd1 : write_ptr[v];
    assign read_next = update ? read_ptr[v]
                       : abort ? write_ptr[v]
                       : high_pending && high_prio == 1'(v) ? read_ptr[v] + 3'd1 : read_ptr[v];
    assign used_next = write_next - read_next;

    // the ready is reset with the core rather than the slice, because its flush term changes while the
    // slice is held in reset. the pointers and abort are read through the slice request, so from the edge
    // at which a port reset is requested the next state seen here is the reset state
    always_ff @(posedge core_clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        out_word_ready[v] <= 1'b0;
      end else begin
        out_word_ready[v] <= (used_next <= 3'd2) && !abort_next && !flush_next;
      end
    end

    // tx_clk is core_clk divided, so the fifo is read on tx edges without a crossing
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_ptr_r[v] <= '0;
      end else if (out_word_valid[v] && !abort && !flush) begin
        write_ptr_r[v] <= write_ptr[v] + 3'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (out_word_valid[v] && !abort && !flush) begin
        egress[v][write_ptr[v][1:0]] <= arriving[v];
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sent_seen_r[v] <= 1'b0;
      end else begin
        sent_seen_r[v] <= sent_toggle[v];
      end
    end

    assign last_sent[v] = sent_toggle[v] != sent_seen[v];
    assign available[v] = write_ptr[v] != read_ptr[v];
    assign eligible[v] = available[v] && (open_packet[v] ? continue_permit : start_permit || embed_permit[v]);
    assign eligible_open[v] = available[v] && (open_packet[v] ? continue_permit : start_open || (v == 1 && embed_open));

  end

  assign egress_waiting = |available;

  // channel turn
  // an owner waits in WAIT for REQUEST low after a reclaim or reset and grants in HANDOVER. a requester
  // waits in WAIT to request, requests in IDLE and keeps tx_oe low in HANDOVER before REQUEST falls
  assign boundary = !open_packet[0] && !open_packet[1] && !high_pending;

  always_comb begin
    start_open = 1'b0;
    continue_permit = turn == DRIVE;
    if (OWNER) begin
      start_open = (turn == IDLE || turn == DRIVE) && (!peer_arb || (owed && turn == IDLE)) && !cut;
    end else begin
      start_open = (turn == IDLE || turn == DRIVE) && peer_arb && !cut;
    end
  end

  assign start_permit = start_open && !abort;

  // a priority packet is embedded into an open normal packet even when the other side waits for the
  // channel, because the boundary it waits for is the end of that normal packet
  assign embed_open = turn == DRIVE && open_packet[0] && !cut;
  assign embed_permit = {embed_open && !abort, 1'b0};

  // abort comes from a core edge half a tx cycle before the serializer takes it, and it already wins
  // there, so the serializer loads without it
  assign load = !high_pending && valid_run < 10'd1000 && |eligible;
  assign load_open = !high_pending && valid_run < 10'd1000 && |eligible_open;
  assign load_vc = eligible_open[1];

  // the side hands the channel over at a packet boundary once it has nothing more to start
  assign release_turn = turn == DRIVE && boundary && !(|eligible)
                        && (OWNER ? 1'b1 : (!peer_arb || !want_send));

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      turn <= WAIT;
      // a requester leaving reset asks after four tx cycles, and after a fall of REQUEST after six
      quiet <= OWNER ? 3'd0 : 3'd2;
      silence <= '0;
      resync_r <= 1'b1;
      owed <= 1'b0;
      peer_sending <= 1'b0;
      tx_oe <= 1'b0;
      tx_arb <= 1'b0;
    end else if (OWNER) begin
      case (turn)
        WAIT: begin
          // neither count runs before REQUEST is a sampled level, because the reset value of its
          // synchronizer reads as REQUEST low
          if (rx_recent) begin
            silence <= '0;
          end else if (arb_fresh && silence != 7'h7F) begin
            silence <= silence + 7'd1;
          end
          if (!arb_fresh || (peer_arb && !(resync && silence == 7'h7F))) begin
            quiet <= '0;
          end else if (quiet == 3'd1 || peer_arb) begin
            turn <= IDLE;
          end else begin
            quiet <= quiet + 3'd1;
          end
        end
        IDLE: begin
          if (load) begin
            turn <= DRIVE;
            tx_oe <= 1'b1;
            owed <= 1'b0;
          end else if (peer_arb) begin
            // an owner in IDLE never drives, so tx_oe is not read back and drives only its pin
            turn <= HANDOVER;
            tx_arb <= 1'b1;
            resync_r <= 1'b0;
            peer_sending <= 1'b0;
          end
        end
        DRIVE: begin
          if (release_turn && valid_run == 10'd0) begin
            turn <= IDLE;
            tx_oe <= 1'b0;
          end
        end
        default: begin
          // GRANT falls while the requester sends, so that it releases the channel at the end of that
          // packet rather than one packet later, and the channel taken back carries one own packet
          peer_sending <= peer_sending || rx_recent;
          if (!peer_arb || ((peer_sending || peer_end) && want_send)) begin
            turn <= WAIT;
            tx_arb <= 1'b0;
            quiet <= '0;
            silence <= '0;
            owed <= peer_arb;
          end
        end
      endcase
    end else begin
      case (turn)
        WAIT: begin
          if (quiet != 3'd5) begin
            quiet <= quiet + 3'd1;
          end else if ((want_send || resync) && !peer_arb) begin
            turn <= IDLE;
            tx_arb <= 1'b1;
          end
        end
        IDLE: begin
          if (peer_arb) begin
            turn <= DRIVE;
            tx_oe <= 1'b1;
          end else if (!want_send && !resync) begin
            turn <= WAIT;
            tx_arb <= 1'b0;
            quiet <= '0;
          end
        end
        DRIVE: begin
          if (release_turn && valid_run == 10'd0) begin
            turn <= HANDOVER;
            tx_oe <= 1'b0;
            resync_r <= 1'b0;
          end
        end
        default: begin
          turn <= WAIT;
          tx_arb <= 1'b0;
          quiet <= '0;
        end
      endcase
    end
  end

  // flits are dropped after a reset until the link is back at a packet boundary
  assign discard = resync;

  // serializer
  // the head word of each channel is prepared while the load is decided, so that the decision only
  // picks one of two. the high half is read from the same entry, which stays until it is sent
  for (genvar v = 0; v < 2; v++) begin : head

    logic [31:0] header;
    logic [31:0] crc_sent;

    assign head_entry[v] = egress[v][read_ptr[v][1:0]];

    // header update
    always_comb begin
      header = head_entry[v][31:0];
      if (head_entry[v][E_FIRST]) begin
        header[31] = head_entry[v][E_SEQ];
      end
      if (head_entry[v][E_SECOND]) begin
        header[14:10] = header[14:10] - 5'd1;
        if (head_entry[v][E_NOFAR] && !head_entry[v][E_FAULT] && header[9:6] != 4'd0) begin
          header[9:6] = header[9:6] - 4'd1;
        end
        if (head_entry[v][E_FAULT]) begin
          header[16] = 1'b1;
        end
      end
    end

    // a bad copy that ends at word 0 has sent no word, so its crc is the initial value rather than
    // the channel's register, which still holds the packet before
    assign crc_sent = head_entry[v][E_FIRST] ? 32'hFFFF_FFFF : crc_value[v];
    assign head_word[v] = !head_entry[v][E_LAST] ? header
                          : head_entry[v][E_BAD] ? crc_sent : ~crc_sent;

  end

  // the crc takes each flit from its own copy of the output register, so that the output registers
  // drive only their pins and can be placed there
  rtr_crc32 crc (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n),
    .step       (crc_follow),
    .start      (crc_first),
    .select     (crc_vc),
    .data       (crc_flit),
    .state      (crc_state),
    .state_next (crc_next)
  );

  for (genvar v = 0; v < 2; v++) begin : generator
    assign crc_value[v] = crc_follow && crc_vc == 1'(v) ? crc_next : crc_state[v];
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_toggle_r <= 1'b0;
      read_ptr_r <= '0;
      open_packet <= '0;
      sent_toggle_r <= '0;
      high_pending_r <= 1'b0;
      high_prio <= 1'b0;
      valid_run <= '0;
      crc_follow <= 1'b0;
      crc_first <= 1'b0;
      crc_flit <= '0;
      crc_vc <= 1'b0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_prio <= 1'b0;
    end else begin
      tx_toggle_r <= !tx_toggle;
      if (abort) begin
        read_ptr_r <= write_ptr;
        open_packet <= '0;
        high_pending_r <= 1'b0;
        valid_run <= '0;
        crc_follow <= 1'b0;
        tx_data <= '0;
        tx_valid <= 1'b0;
        tx_last <= 1'b0;
        tx_prio <= 1'b0;
      end else if (high_pending) begin
        read_ptr_r[high_prio] <= read_ptr[high_prio] + 3'd1;
        high_pending_r <= 1'b0;
        valid_run <= valid_run + 10'd1;
        crc_follow <= !head_entry[high_prio][E_LAST];
        crc_first <= 1'b0;
        crc_flit <= head_word[high_prio][31:16];
        crc_vc <= high_prio;
        tx_data <= head_word[high_prio][31:16];
        tx_valid <= 1'b1;
        tx_last <= head_entry[high_prio][E_LAST];
        tx_prio <= high_prio;
        if (head_entry[high_prio][E_LAST]) begin
          open_packet[high_prio] <= 1'b0;
          sent_toggle_r[high_prio] <= !sent_toggle[high_prio];
        end
      end else if (load_open) begin
        open_packet[load_vc] <= 1'b1;
        high_pending_r <= 1'b1;
        high_prio <= load_vc;
        valid_run <= valid_run + 10'd1;
        crc_follow <= !head_entry[load_vc][E_LAST];
        crc_first <= !open_packet[load_vc];
        crc_flit <= head_word[load_vc][15:0];
        crc_vc <= load_vc;
        tx_data <= head_word[load_vc][15:0];
        tx_valid <= 1'b1;
        tx_last <= 1'b0;
        tx_prio <= load_vc;
      end else begin
        valid_run <= '0;
        crc_follow <= 1'b0;
        tx_data <= '0;
        tx_valid <= 1'b0;
        tx_last <= 1'b0;
        tx_prio <= 1'b0;
      end
    end
  end

  // answers
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_ack <= 1'b0;
      tx_nack <= 1'b0;
      tx_ackvc <= 1'b0;
      tx_ackseq <= 1'b0;
    end else begin
      tx_ack <= answer_valid && !answer_negative;
      tx_nack <= answer_valid && answer_negative;
      tx_ackvc <= answer_vc;
      tx_ackseq <= answer_bit;
    end
  end

  rtr_clock_forward forward (
    .clk_in  (tx_clk),
    .clk_out (clk_out)
  );

endmodule
