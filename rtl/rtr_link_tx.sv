module rtr_link_tx (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             flush,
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
  output logic             tx_busy,
  output logic [1:0]       last_sent,
  output logic             own_flit,

  input  logic             drive,
  input  logic             arb,
  input  logic             start_allow,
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

  // egress entry: bad, last, data
  localparam int E_LAST = 32;
  localparam int E_BAD = 33;

  logic                  tx_toggle;
  logic                  toggle_seen;
  logic                  abort;
  logic [1:0]            staging_valid;
  logic [1:0][33:0]      staging;
  logic [1:0][3:0][33:0] egress;
  logic [1:0][2:0]       write_ptr;
  logic [1:0][2:0]       read_ptr;
  logic [1:0]            sent_toggle;
  logic [1:0]            sent_seen;
  logic [1:0][33:0]      arriving;
  logic [1:0]            accept;

  logic [1:0]            open_packet;
  logic                  high_pending;
  logic [15:0]           high_data;
  logic                  high_last;
  logic                  high_prio;
  logic [9:0]            valid_run;
  logic [1:0]            available;
  logic [1:0]            eligible;
  logic                  load;
  logic                  load_vc;
  logic [33:0]           load_entry;
  logic [31:0]           load_word;
  logic [1:0][31:0]      crc_state;
  logic [1:0][31:0]      crc_next;
  logic [1:0][31:0]      crc_value;
  logic                  crc_follow;
  logic                  crc_first;

  // core edges that are not tx edges; core registers read by tx_clk change only there
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= tx_toggle;
    end
  end

  assign update = tx_toggle != toggle_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort <= 1'b0;
    end else if (update) begin
      abort <= !port_enable;
    end
  end

  // header update and egress write
  for (genvar v = 0; v < 2; v++) begin : channel

    logic [31:0] word;
    logic [2:0]  used;

    always_comb begin
      word = out_word_data[v];
      if (out_word_index[v] == 6'd0) begin
        word[31] = next_seq[v];
      end
      if (out_word_index[v] == 6'd1) begin
        word[14:10] = word[14:10] - 5'd1;
        if (out_word_nofar[v] && !out_word_fault[v] && word[9:6] != 4'd0) begin
          word[9:6] = word[9:6] - 4'd1;
        end
        if (out_word_fault[v]) begin
          word[16] = 1'b1;
        end
      end
    end

    assign arriving[v] = {out_word_bad[v], out_word_last[v], word};
    assign accept[v] = out_word_valid[v] && !abort && !flush;
    assign used = write_ptr[v] - read_ptr[v] + 3'(staging_valid[v]);
    assign out_word_ready[v] = used <= 3'd2 && !abort && !flush;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        staging_valid[v] <= 1'b0;
        staging[v] <= '0;
        write_ptr[v] <= '0;
      end else begin
        if (update && !abort && (staging_valid[v] || accept[v])) begin
          write_ptr[v] <= write_ptr[v] + 3'd1;
        end
        if (accept[v] && (!update || staging_valid[v])) begin
          staging_valid[v] <= 1'b1;
          staging[v] <= arriving[v];
        end else if (update || abort) begin
          staging_valid[v] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (update && !abort && (staging_valid[v] || accept[v])) begin
        egress[v][write_ptr[v][1:0]] <= staging_valid[v] ? staging[v] : arriving[v];
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sent_seen[v] <= 1'b0;
      end else begin
        sent_seen[v] <= sent_toggle[v];
      end
    end

    assign last_sent[v] = sent_toggle[v] != sent_seen[v];
    assign available[v] = write_ptr[v] != read_ptr[v];
    assign eligible[v] = available[v] && (open_packet[v] || start_allow) && drive;

  end

  assign egress_waiting = |available || |staging_valid;

  // serializer
  assign load = !abort && !high_pending && valid_run < 10'd1000 && |eligible;
  assign load_vc = eligible[1];
  assign load_entry = egress[load_vc][read_ptr[load_vc][1:0]];
  assign load_word = !load_entry[E_LAST] ? load_entry[31:0]
                     : load_entry[E_BAD] ? crc_value[load_vc] : ~crc_value[load_vc];

  // the crc takes each flit from the output register, so the xor tree starts at tx flops
  for (genvar v = 0; v < 2; v++) begin : generator
    rtr_crc32 crc (
      .clk        (tx_clk),
      .rst_n      (tx_rst_n),
      .step       (crc_follow && tx_prio == 1'(v)),
      .start      (crc_first),
      .data       (tx_data),
      .state      (crc_state[v]),
      .state_next (crc_next[v])
    );

    assign crc_value[v] = crc_follow && tx_prio == 1'(v) ? crc_next[v] : crc_state[v];
  end

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_toggle <= 1'b0;
      read_ptr <= '0;
      open_packet <= '0;
      sent_toggle <= '0;
      high_pending <= 1'b0;
      high_data <= '0;
      high_last <= 1'b0;
      high_prio <= 1'b0;
      valid_run <= '0;
      crc_follow <= 1'b0;
      crc_first <= 1'b0;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      tx_prio <= 1'b0;
    end else begin
      tx_toggle <= !tx_toggle;
      if (abort) begin
        read_ptr <= write_ptr;
        open_packet <= '0;
        high_pending <= 1'b0;
        valid_run <= '0;
        crc_follow <= 1'b0;
        tx_valid <= 1'b0;
        tx_last <= 1'b0;
      end else if (high_pending) begin
        high_pending <= 1'b0;
        valid_run <= valid_run + 10'd1;
        crc_follow <= !high_last;
        crc_first <= 1'b0;
        tx_data <= high_data;
        tx_valid <= 1'b1;
        tx_last <= high_last;
        tx_prio <= high_prio;
        if (high_last) begin
          open_packet[high_prio] <= 1'b0;
          sent_toggle[high_prio] <= !sent_toggle[high_prio];
        end
      end else if (load) begin
        read_ptr[load_vc] <= read_ptr[load_vc] + 3'd1;
        open_packet[load_vc] <= 1'b1;
        high_pending <= 1'b1;
        high_data <= load_word[31:16];
        high_last <= load_entry[E_LAST];
        high_prio <= load_vc;
        valid_run <= valid_run + 10'd1;
        crc_follow <= !load_entry[E_LAST];
        crc_first <= !open_packet[load_vc];
        tx_data <= load_word[15:0];
        tx_valid <= 1'b1;
        tx_last <= 1'b0;
        tx_prio <= load_vc;
      end else begin
        valid_run <= '0;
        crc_follow <= 1'b0;
        tx_valid <= 1'b0;
        tx_last <= 1'b0;
      end
    end
  end

  assign tx_busy = |open_packet || high_pending;
  assign own_flit = tx_valid;

  // back channel and turn at the pins
  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_oe <= 1'b0;
      tx_arb <= 1'b0;
      tx_ack <= 1'b0;
      tx_nack <= 1'b0;
      tx_ackvc <= 1'b0;
      tx_ackseq <= 1'b0;
    end else begin
      tx_oe <= drive;
      tx_arb <= arb;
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
