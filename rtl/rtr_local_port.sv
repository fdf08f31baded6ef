module rtr_local_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_reset,
  input  logic             port_enable,
  input  logic [4:0]       cfg_node_x,
  input  logic [4:0]       cfg_node_y,
  input  logic [4:0]       cfg_node_z,
  input  logic [2:0]       cfg_radius,
  input  logic [6:0]       usable,

  input  logic [31:0]      loc_in_data,
  input  logic             loc_in_valid,
  input  logic             loc_in_last,
  input  logic             loc_in_prio,
  output logic             loc_in_ready,
  output logic             loc_in_nack,

  output logic [31:0]      loc_out_data,
  output logic             loc_out_valid,
  output logic             loc_out_last,
  output logic             loc_out_prio,
  output logic             loc_out_error,
  input  logic             loc_out_ready,

  output logic [1:0]       in_claim_req,
  output logic [1:0][14:0] in_claim_sender,
  output logic [1:0][14:0] in_claim_dest,
  input  logic [1:0]       in_claim_done,
  input  logic [1:0]       in_claim_ok,
  output logic [1:0]       in_word_valid,
  output logic [1:0][31:0] in_word_data,
  input  logic [1:0]       in_word_taken,
  output logic [1:0]       in_route_valid,
  output logic [1:0][6:0]  in_route_best,
  output logic [1:0][6:0]  in_route_nofar,
  output logic [1:0]       in_route_fault,
  output logic [1:0]       in_end_valid,
  output logic [1:0]       in_end_good,

  output logic [1:0]       out_open,
  output logic [1:0]       out_word_ready,
  input  logic [1:0]       out_word_valid,
  input  logic [1:0][31:0] out_word_data,
  input  logic [1:0][5:0]  out_word_index,
  input  logic [1:0]       out_word_last,
  input  logic [1:0]       out_word_bad,
  input  logic [1:0]       out_word_nofar,
  input  logic [1:0]       out_word_fault,
  output logic [1:0]       out_ack,
  output logic [1:0]       out_nack,

  output logic             hint_valid,
  output logic [6:0]       hint_best,
  output logic             ev_pkt_in,
  output logic             ev_nack_sent,
  output logic             ev_crc_err
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLAIM = 3'd1;
  localparam logic [2:0] ANSWER = 3'd2;
  localparam logic [2:0] PACKET = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;
  localparam logic [2:0] DROP = 3'd5;

  // ingress, one context per virtual channel
  // Word 0 is captured while it is offered but accepted only once its claim
  // is answered, so that a refusal can be signalled in the next cycle.
  logic [1:0]        offer;
  logic [1:0]        accept;
  logic [1:0]        ready;
  logic [1:0][2:0]   state;
  logic [1:0]        granted;
  logic [1:0]        full;
  logic [1:0][31:0]  buffer;
  logic [1:0][5:0]   index;
  logic [1:0][5:0]   length;
  logic [1:0]        good;
  logic [1:0]        capture;
  logic [1:0]        load_word1;
  logic [1:0]        accepted_first;
  logic [1:0]        refused;
  logic [1:0]        end_bad;
  logic [1:0]        route_valid;
  logic [1:0]        route_eject;

  assign offer[0] = loc_in_valid & ~loc_in_prio;
  assign offer[1] = loc_in_valid & loc_in_prio;
  assign accept = offer & ready;
  assign loc_in_ready = loc_in_prio ? ready[1] : ready[0];

  for (genvar v = 0; v < 2; v++) begin : ingress
    logic [2:0] state_next;
    logic       full_next;
    logic       load;
    logic       finish;
    logic       close_bad;

    always_comb begin
      state_next = state[v];
      full_next = full[v] & ~in_word_taken[v];
      load = 1'b0;
      finish = 1'b0;
      close_bad = 1'b0;
      capture[v] = 1'b0;
      load_word1[v] = 1'b0;
      accepted_first[v] = 1'b0;
      refused[v] = 1'b0;

      if (port_reset) begin
        full_next = 1'b0;
        case (state[v])
          ANSWER: begin
            state_next = IDLE;
            close_bad = granted[v];
          end
          PACKET, CLOSE: begin
            state_next = IDLE;
            close_bad = 1'b1;
          end
          default: begin
            state_next = IDLE;
          end
        endcase
      end else begin
        case (state[v])
          IDLE: begin
            if (offer[v]) begin
              capture[v] = 1'b1;
              state_next = port_enable ? CLAIM : ANSWER;
            end
          end
          CLAIM: begin
            if (in_claim_done[v]) begin
              state_next = ANSWER;
            end
          end
          ANSWER: begin
            if (accept[v] & granted[v]) begin
              accepted_first[v] = 1'b1;
              full_next = 1'b1;
              state_next = loc_in_last ? CLOSE : PACKET;
            end else if (accept[v]) begin
              refused[v] = 1'b1;
              state_next = loc_in_last ? IDLE : DROP;
            end
          end
          PACKET: begin
            if (accept[v] & (index[v] >= 6'd40)) begin
              close_bad = 1'b1;
              full_next = 1'b0;
              state_next = loc_in_last ? IDLE : DROP;
            end else if (accept[v]) begin
              load = 1'b1;
              full_next = 1'b1;
              load_word1[v] = index[v] == 6'd1;
              if (loc_in_last) begin
                state_next = CLOSE;
              end
            end
          end
          CLOSE: begin
            if (in_word_taken[v]) begin
              finish = 1'b1;
              state_next = IDLE;
            end
          end
          DROP: begin
            if (accept[v] & loc_in_last) begin
              state_next = IDLE;
            end
          end
          default: begin
            state_next = IDLE;
          end
        endcase
      end
    end

    assign end_bad[v] = close_bad | (finish & ~good[v]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[v] <= IDLE;
        granted[v] <= 1'b0;
        full[v] <= 1'b0;
        ready[v] <= 1'b0;
        index[v] <= '0;
        good[v] <= 1'b0;
        in_end_valid[v] <= 1'b0;
        in_end_good[v] <= 1'b0;
      end else begin
        state[v] <= state_next;
        full[v] <= full_next;
        in_end_valid[v] <= close_bad | finish;
        in_end_good[v] <= finish & good[v];
        if (capture[v]) begin
          granted[v] <= 1'b0;
        end else if ((state[v] == CLAIM) & in_claim_done[v]) begin
          granted[v] <= in_claim_ok[v];
        end
        if (accepted_first[v]) begin
          index[v] <= 6'd1;
          good[v] <= 1'b0;
        end else if (load) begin
          index[v] <= index[v] + 6'd1;
          if (loc_in_last) begin
            good[v] <= (index[v] >= 6'd7) & (length[v] == index[v] + 6'd1);
          end
        end

        // ready for the next cycle, from the next state
        case (state_next)
          ANSWER: ready[v] <= ~port_reset;
          PACKET: ready[v] <= ~port_reset & ~full_next;
          DROP: ready[v] <= ~port_reset;
          default: ready[v] <= 1'b0;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (capture[v] | load) begin
        buffer[v] <= loc_in_data;
      end
      if (load_word1[v]) begin
        length[v] <= loc_in_data[5:0];
      end
    end

    assign in_claim_req[v] = state[v] == CLAIM;
    assign in_claim_sender[v] = buffer[v][30:16];
    assign in_claim_dest[v] = buffer[v][14:0];
    assign in_word_valid[v] = full[v];
    assign in_word_data[v] = buffer[v];
    assign in_route_valid[v] = route_valid[v] & ((state[v] == PACKET) | (state[v] == CLOSE));
  end

  // route unit feed, one cycle after the word is held
  logic             word0_valid;
  logic             word1_valid;
  logic             word0_vc;
  logic             word1_vc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
      word0_vc <= 1'b0;
      word1_vc <= 1'b0;
    end else begin
      word0_valid <= (capture[0] | capture[1]) & port_enable;
      word1_valid <= |load_word1;
      if (capture[0] | capture[1]) begin
        word0_vc <= capture[1];
      end
      if (|load_word1) begin
        word1_vc <= load_word1[1];
      end
    end
  end

  // A word 0 from the host is also its flit 0, so the hint comes from the
  // same word.
  rtr_route_unit route (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_node_x(cfg_node_x),
    .cfg_node_y(cfg_node_y),
    .cfg_node_z(cfg_node_z),
    .cfg_radius(cfg_radius),
    .usable(usable),
    .word0_valid(word0_valid),
    .word0_vc(word0_vc),
    .word0_data(buffer[word0_vc]),
    .flit0_valid(word0_valid),
    .flit0_data(buffer[word0_vc][15:0]),
    .word1_valid(word1_valid),
    .word1_vc(word1_vc),
    .word1_data(buffer[word1_vc]),
    .hint_valid(hint_valid),
    .hint_best(hint_best),
    .route_valid(route_valid),
    .route_best(in_route_best),
    .route_nofar(in_route_nofar),
    .route_fault(in_route_fault),
    .route_eject(route_eject)
  );

  // ingress events; two bad ends in one cycle are counted on successive cycles
  logic [1:0] bad_backlog;
  logic [2:0] bad_total;

  assign bad_total = {1'b0, bad_backlog} + {2'd0, end_bad[0]} + {2'd0, end_bad[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_in_nack <= 1'b0;
      ev_pkt_in <= 1'b0;
      ev_nack_sent <= 1'b0;
      ev_crc_err <= 1'b0;
      bad_backlog <= '0;
    end else begin
      loc_in_nack <= |refused;
      ev_pkt_in <= |accepted_first;
      ev_nack_sent <= |refused;
      ev_crc_err <= bad_total != 3'd0;
      bad_backlog <= bad_total == 3'd0 ? 2'd0 : 2'(bad_total - 3'd1);
    end
  end

  // egress, a two-word queue per virtual channel
  // A disabled port keeps taking words and drops them, and answers every
  // packet with NACK once it has arrived, because the buffer holds a packet
  // from its grant until it is answered. It opens again only when nothing is
  // left unanswered. In port reset the buffer cancels the packets itself.
  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0][1:0]  queue_count;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0][1:0][33:0] queue;
  logic [1:0]       receiving;
  logic [1:0]       discarding;
  logic [1:0][1:0]  unanswered;
  logic [1:0]       start_packet;
  logic [1:0]       arrive;
  logic [1:0]       finish_packet;
  logic [1:0]       refuse_packet;
  logic [1:0][1:0] queue_count_next;
  logic             select;
  logic [33:0]      head;

  for (genvar v = 0; v < 2; v++) begin : egress
    assign start_packet[v] = out_word_valid[v] & (out_word_index[v] == 6'd0) & ~receiving[v];
    assign arrive[v] = ~port_reset & out_word_valid[v] & (start_packet[v] | receiving[v]);
    assign push[v] = arrive[v] & ~discarding[v] & (queue_count[v] != 2'd2);
    assign pop[v] = loc_out_valid & loc_out_ready & (select == v);
    assign finish_packet[v] = pop[v] & head[32];
    assign refuse_packet[v] = discarding[v] & (unanswered[v] > {1'b0, receiving[v]});
    assign out_open[v] = ~port_reset & port_enable & ~discarding[v] & (unanswered[v] != 2'd2);
    assign out_word_ready[v] = ~port_reset & (discarding[v] | (queue_count[v] == 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[v] <= '0;
        write_pointer[v] <= 1'b0;
        read_pointer[v] <= 1'b0;
        receiving[v] <= 1'b0;
        discarding[v] <= 1'b0;
        unanswered[v] <= '0;
        out_ack[v] <= 1'b0;
        out_nack[v] <= 1'b0;
      end else begin
        out_ack[v] <= finish_packet[v];
        out_nack[v] <= refuse_packet[v];
        if (port_reset) begin
          receiving[v] <= 1'b0;
          discarding[v] <= 1'b0;
          unanswered[v] <= '0;
        end else begin
          if (arrive[v]) begin
            receiving[v] <= ~out_word_last[v];
          end
          if (~port_enable) begin
            discarding[v] <= 1'b1;
          end else if ((unanswered[v] == 2'd0) & ~receiving[v]) begin
            discarding[v] <= 1'b0;
          end
          unanswered[v] <= unanswered[v] + {1'b0, arrive[v] & start_packet[v]} - {1'b0, finish_packet[v]} - {1'b0, refuse_packet[v]};
        end
        queue_count[v] <= queue_count_next[v];
        if (port_reset | discarding[v]) begin
          write_pointer[v] <= 1'b0;
          read_pointer[v] <= 1'b0;
        end else begin
          if (push[v]) begin
            write_pointer[v] <= ~write_pointer[v];
          end
          if (pop[v]) begin
            read_pointer[v] <= ~read_pointer[v];
          end
        end
      end
    end

    assign queue_count_next[v] = port_reset | discarding[v] ? 2'd0 : queue_count[v] + {1'b0, push[v]} - {1'b0, pop[v]};

    always_ff @(posedge clk) begin
      if (push[v]) begin
        queue[v][write_pointer[v]] <= {out_word_bad[v], out_word_last[v], out_word_data[v]};
      end
    end
  end

  // priority words first; a word on offer stays until the host takes it
  // The channel select is a register because it steers every output bit.
  assign head = queue[select][read_pointer[select]];
  assign loc_out_valid = ~port_reset & ~discarding[select] & (queue_count[select] != 2'd0);
  assign loc_out_data = head[31:0];
  assign loc_out_last = head[32];
  assign loc_out_error = head[32] & head[33];
  assign loc_out_prio = select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
    end else if (~loc_out_valid | loc_out_ready) begin
      select <= queue_count_next[1] != 2'd0;
    end
  end

endmodule
