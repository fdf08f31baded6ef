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
  output logic [1:0]       in_route_eject,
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
  output logic             slice_in_reset,
  output logic             ev_pkt_in,
  output logic             ev_nack_sent,
  output logic             ev_crc_err
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLAIM = 3'd1;
  localparam logic [2:0] ANSWER = 3'd2;
  localparam logic [2:0] PACKET = 3'd3;
  localparam logic [2:0] DROP = 3'd4;

  // ingress, one context per virtual channel
  // Word 0 is held while its slot is claimed and taken only once the claim is
  // answered, so that a refusal can be signalled in the next cycle. The next
  // packet claims while the last word of the previous one still waits for the
  // bank, because a claim after its end would cost a frame per packet.
  // The buffer answers at the second edge after the claim, so for word 0 ready is the
  // answer itself, gated by a register that holds the spacing and room checks. This puts
  // a buffer register two gates from loc_in_ready, and a registered ready after the
  // answer would cost a cycle per packet on the host link.
  logic [1:0]             offer;
  logic [1:0]             accept;
  logic [1:0]             ready;
  logic [1:0]             ready_claim;
  logic [1:0]             word_ready;
  logic [1:0][2:0]        state;
  logic [1:0]             granted;
  logic [1:0][31:0]       first_word;
  logic [1:0][5:0]        index;
  logic [1:0][5:0]        length;
  logic [1:0][1:0]        spacing;
  logic [1:0]             capture;
  logic [1:0]             accepted_first;
  logic [1:0]             refused;
  logic [1:0]             take_header;
  logic [1:0]             open;
  logic [1:0]             held;
  logic [1:0][33:0]       held_word;
  logic [1:0]             route_valid;

  // The host is stopped as soon as the reset bit is set, but the port enters reset only after a last
  // word already taken has been written, so that a packet the host saw accepted is not closed as bad.
  // The word waits for its bank phase, so this takes up to five cycles after the bit is set.
  assign slice_in_reset = port_reset & ~(|(held & {held_word[1][33], held_word[0][33]}));

  assign offer[0] = loc_in_valid & ~loc_in_prio & ~port_reset;
  assign offer[1] = loc_in_valid & loc_in_prio & ~port_reset;
  assign word_ready = (ready | (ready_claim & in_claim_done)) & ~{2{port_reset}};
  assign accept = offer & word_ready;
  assign loc_in_ready = loc_in_prio ? word_ready[1] : word_ready[0];

  for (genvar v = 0; v < 2; v++) begin : ingress
    logic [2:0] state_next;
    logic       granted_next;
    logic [1:0] spacing_next;
    logic       held_next;
    logic       held_push;
    logic       push_last;
    logic       push_good;
    logic       held_pop;
    logic       finish;
    logic       room_needed;
    logic       ready_state;

    // host side
    always_comb begin
      state_next = state[v];
      capture[v] = 1'b0;
      accepted_first[v] = 1'b0;
      refused[v] = 1'b0;
      take_header[v] = 1'b0;
      held_push = 1'b0;
      push_last = loc_in_last;
      if (slice_in_reset) begin
        state_next = IDLE;
      end else begin
        case (state[v])
          IDLE: begin
            if (offer[v]) begin
              capture[v] = 1'b1;
              state_next = port_enable ? CLAIM : ANSWER;
            end
          end
          CLAIM: begin
            if (accept[v] & in_claim_ok[v]) begin
              accepted_first[v] = 1'b1;
              held_push = 1'b1;
              state_next = loc_in_last ? IDLE : PACKET;
            end else if (accept[v]) begin
              refused[v] = 1'b1;
              state_next = loc_in_last ? IDLE : DROP;
            end else if (in_claim_done[v]) begin
              state_next = ANSWER;
            end
          end
          ANSWER: begin
            if (accept[v] & granted[v]) begin
              accepted_first[v] = 1'b1;
              held_push = 1'b1;
              state_next = loc_in_last ? IDLE : PACKET;
            end else if (accept[v]) begin
              refused[v] = 1'b1;
              state_next = loc_in_last ? IDLE : DROP;
            end
          end
          PACKET: begin
            if (accept[v]) begin
              held_push = 1'b1;
              take_header[v] = index[v] == 6'd1;
              if (loc_in_last) begin
                state_next = IDLE;
              end else if (index[v] == 6'd39) begin
                push_last = 1'b1;
                state_next = DROP;
              end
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

    assign push_good = loc_in_last & (index[v] >= 6'd7) & (length[v] == index[v] + 6'd1) & (first_word[v][15] == 1'(v));
    assign granted_next = capture[v] ? 1'b0 : ((state[v] == CLAIM) & in_claim_done[v]) ? in_claim_ok[v] : granted[v];
    assign spacing_next = accept[v] ? 2'd3 : (spacing[v] == 2'd0) ? 2'd0 : spacing[v] - 2'd1;

    // bank side
    assign held_pop = in_word_taken[v] & in_word_valid[v];
    assign finish = held_pop & held_word[v][33];
    assign held_next = ~slice_in_reset & (held[v] | held_push) & ~held_pop;

    // ready for the next cycle: one word per frame, and room for it unless it is dropped
    always_comb begin
      room_needed = 1'b1;
      ready_state = 1'b0;
      case (state_next)
        ANSWER: begin
          ready_state = 1'b1;
          room_needed = granted_next;
        end
        PACKET: begin
          ready_state = 1'b1;
        end
        DROP: begin
          ready_state = 1'b1;
          room_needed = 1'b0;
        end
        default: begin
          ready_state = 1'b0;
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[v] <= IDLE;
        granted[v] <= 1'b0;
        ready[v] <= 1'b0;
        ready_claim[v] <= 1'b0;
        spacing[v] <= '0;
        index[v] <= '0;
        held[v] <= 1'b0;
        open[v] <= 1'b0;
      end else begin
        state[v] <= state_next;
        granted[v] <= granted_next;
        spacing[v] <= spacing_next;
        ready[v] <= ~port_reset & ready_state & (spacing_next == 2'd0) & ~(room_needed & held_next);
        ready_claim[v] <= ~port_reset & (state_next == CLAIM) & (spacing_next == 2'd0) & ~held_next;
        held[v] <= held_next;
        if (capture[v]) begin
          index[v] <= '0;
        end else if (held_push) begin
          index[v] <= index[v] + 6'd1;
        end
        if (slice_in_reset | in_end_valid[v]) begin
          open[v] <= 1'b0;
        end else if (accepted_first[v]) begin
          open[v] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (capture[v]) begin
        first_word[v] <= loc_in_data;
      end
      if (take_header[v]) begin
        length[v] <= loc_in_data[5:0];
      end
      if (held_push) begin
        held_word[v] <= {push_last, push_good, loc_in_data};
      end
    end

    assign in_claim_req[v] = state[v] == CLAIM;
    assign in_claim_sender[v] = first_word[v][30:16];
    assign in_claim_dest[v] = first_word[v][14:0];

    // The end goes out with the taken pulse of the last word, so that a slot
    // claimed ahead is written from its first phase after the write of that word.
    assign in_word_valid[v] = held[v];
    assign in_end_valid[v] = finish;
    assign in_end_good[v] = held_word[v][32];
    assign in_word_data[v] = held_word[v][31:0];

    // Word 0 of a packet is taken only after the previous one has ended, so a
    // decision always belongs to the open packet. A short bad packet can end
    // before its decision, which is then dropped.
    assign in_route_valid[v] = route_valid[v] & open[v] & ~in_end_valid[v];
  end

  // route unit feed, one cycle after the word is taken
  logic        word0_valid;
  logic        word0_vc;
  logic        word1_valid;
  logic        word1_vc;
  logic [10:0] header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_valid <= 1'b0;
      word0_vc <= 1'b0;
      word1_valid <= 1'b0;
      word1_vc <= 1'b0;
    end else begin
      word0_valid <= (|capture) & port_enable;
      word1_valid <= |take_header;
      if (|capture) begin
        word0_vc <= capture[1];
      end
      if (|take_header) begin
        word1_vc <= take_header[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|take_header) begin
      header <= loc_in_data[16:6];
    end
  end

  // routing inputs are copied here, one cycle behind the register block
  logic [4:0] node_x;
  logic [4:0] node_y;
  logic [4:0] node_z;
  logic [2:0] radius;
  logic [6:0] usable_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_x <= 5'd0;
      node_y <= 5'd0;
      node_z <= 5'd0;
      radius <= 3'd5;
      usable_copy <= 7'b100_0000;
    end else begin
      node_x <= cfg_node_x;
      node_y <= cfg_node_y;
      node_z <= cfg_node_z;
      radius <= cfg_radius;
      usable_copy <= usable;
    end
  end

  // A word 0 from the host is also its flit 0, so the hint comes from the same word.
  rtr_route_unit route (
    .clk(clk),
    .rst_n(rst_n),
    .hold_rst_n(rst_n),
    .slice_live(1'b1),
    .cfg_node_x(node_x),
    .cfg_node_y(node_y),
    .cfg_node_z(node_z),
    .cfg_radius(radius),
    .usable(usable_copy),
    .word0_valid(word0_valid),
    .word0_vc(word0_vc),
    .word0_data(first_word[word0_vc]),
    .flit0_valid(word0_valid),
    .flit0_data(first_word[word0_vc][15:0]),
    .word1_valid(word1_valid),
    .word1_vc(word1_vc),
    .word1_data({15'd0, header, 6'd0}),
    .hint_valid(hint_valid),
    .hint_best(hint_best),
    .route_valid(route_valid),
    .route_best(in_route_best),
    .route_nofar(in_route_nofar),
    .route_fault(in_route_fault),
    .route_eject(in_route_eject)
  );

  // ingress events; two bad ends in one cycle are counted on successive cycles
  logic [1:0] bad_end;
  logic [1:0] bad_backlog;
  logic [2:0] bad_total;

  assign bad_end = in_end_valid & ~in_end_good;
  assign bad_total = {1'b0, bad_backlog} + {2'd0, bad_end[0]} + {2'd0, bad_end[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_in_nack <= 1'b0;
      ev_pkt_in <= 1'b0;
      ev_nack_sent <= 1'b0;
      ev_crc_err <= 1'b0;
      bad_backlog <= '0;
    end else begin
      loc_in_nack <= |refused;
      ev_pkt_in <= |(in_claim_req & in_claim_done & in_claim_ok);
      ev_nack_sent <= |refused;
      ev_crc_err <= bad_total != 3'd0;
      bad_backlog <= bad_total == 3'd0 ? 2'd0 : 2'(bad_total - 3'd1);
    end
  end

  // egress, a two-word queue per virtual channel behind one output register
  // The queue is needed because a channel can have the last word of one packet
  // and word 0 of the next in flight from the banks at once. A disabled port
  // keeps taking words and drops them, and answers every packet with NACK once
  // it has arrived, because the buffer holds a packet from its grant until it
  // is answered. In port reset the buffer cancels the packets itself.
  logic [1:0]            arrive;
  logic [1:0]            start_packet;
  logic [1:0]            incoming;
  logic [1:0]            push;
  logic [1:0]            pop;
  logic [1:0]            bypass;
  logic [1:0]            waiting;
  logic [1:0][1:0]       queue_count;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [1:0][1:0][33:0] queue;
  logic [1:0][33:0]      queue_head;
  logic [1:0]            receiving;
  logic [1:0]            discarding;
  logic [1:0][1:0]       unanswered;
  logic [1:0]            finish_packet;
  logic [1:0]            refuse_packet;
  logic [33:0]           arrival;
  logic                  take;
  logic                  free;

  assign arrival = out_word_valid[1] ? {out_word_last[1] & out_word_bad[1], out_word_last[1], out_word_data[1]}
                                     : {out_word_last[0] & out_word_bad[0], out_word_last[0], out_word_data[0]};
  assign take = loc_out_valid & loc_out_ready;
  assign free = ~loc_out_valid | take;

  for (genvar v = 0; v < 2; v++) begin : egress
    assign start_packet[v] = out_word_valid[v] & (out_word_index[v] == 6'd0) & ~receiving[v];
    assign arrive[v] = ~slice_in_reset & out_word_valid[v] & (start_packet[v] | receiving[v]);
    assign incoming[v] = arrive[v] & ~discarding[v];
    assign push[v] = incoming[v] & ~bypass[v];
    assign queue_head[v] = queue[v][read_pointer[v]];
    assign waiting[v] = (queue_count[v] != 2'd0) & ~discarding[v];
    assign finish_packet[v] = take & (loc_out_prio == v) & loc_out_last;
    assign refuse_packet[v] = discarding[v] & (unanswered[v] > {1'b0, receiving[v]});
    assign out_open[v] = ~slice_in_reset & port_enable & ~discarding[v] & (unanswered[v] != 2'd2);
    assign out_word_ready[v] = ~slice_in_reset & (discarding[v] | (queue_count[v] == 2'd0));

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
        if (slice_in_reset) begin
          receiving[v] <= 1'b0;
          discarding[v] <= 1'b0;
          unanswered[v] <= '0;
        end else begin
          if (arrive[v]) begin
            receiving[v] <= ~out_word_last[v];
          end
          if (~port_enable & ~loc_out_valid) begin
            discarding[v] <= 1'b1;
          end else if (port_enable & (unanswered[v] == 2'd0) & ~receiving[v]) begin
            discarding[v] <= 1'b0;
          end
          unanswered[v] <= unanswered[v] + {1'b0, start_packet[v] & arrive[v]} - {1'b0, finish_packet[v]} - {1'b0, refuse_packet[v]};
        end
        if (slice_in_reset | discarding[v]) begin
          queue_count[v] <= '0;
          write_pointer[v] <= 1'b0;
          read_pointer[v] <= 1'b0;
        end else begin
          queue_count[v] <= queue_count[v] + {1'b0, push[v]} - {1'b0, pop[v]};
          if (push[v]) begin
            write_pointer[v] <= ~write_pointer[v];
          end
          if (pop[v]) begin
            read_pointer[v] <= ~read_pointer[v];
          end
        end
      end
    end

    // reset costs nothing here (every flop of the library has a reset pin) and keeps the netlist free of unknowns
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[v] <= '0;
      end else if (push[v]) begin
        queue[v][write_pointer[v]] <= arrival;
      end
    end
  end

  // output register, priority words first
  // Every local output comes straight from a flop to meet the output budget.
  logic        load;
  logic        load_prio;
  logic [33:0] load_word;

  always_comb begin
    pop = '0;
    bypass = '0;
    load = free & ~slice_in_reset;
    load_prio = 1'b1;
    load_word = queue_head[1];
    if (waiting[1]) begin
      pop[1] = free;
    end else if (incoming[1]) begin
      bypass[1] = free;
      load_word = arrival;
    end else if (waiting[0]) begin
      pop[0] = free;
      load_prio = 1'b0;
      load_word = queue_head[0];
    end else if (incoming[0]) begin
      bypass[0] = free;
      load_prio = 1'b0;
      load_word = arrival;
    end else begin
      load = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_valid <= 1'b0;
      loc_out_data <= '0;
      loc_out_last <= 1'b0;
      loc_out_error <= 1'b0;
      loc_out_prio <= 1'b0;
    end else if (slice_in_reset) begin
      loc_out_valid <= 1'b0;
    end else if (free) begin
      loc_out_valid <= load;
      if (load) begin
        loc_out_data <= load_word[31:0];
        loc_out_last <= load_word[32];
        loc_out_error <= load_word[33];
        loc_out_prio <= load_prio;
      end
    end
  end

endmodule
