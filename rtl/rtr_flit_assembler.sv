module rtr_flit_assembler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_rst_n,
  input  logic             slice_live,
  input  logic             flush,
  input  logic             flush_next,
  input  logic             idle_next,
  input  logic             port_enable,

  input  logic [17:0]      fifo_data,
  input  logic             fifo_empty,
  output logic             fifo_read,

  input  logic             discard,
  input  logic             close,
  output logic             flit_seen,
  output logic             flit_arrived,
  output logic             packet_open,
  output logic             last_seen,

  output logic             flit0_valid,
  output logic [15:0]      flit0_data,
  output logic             word0_valid,
  output logic             word0_vc,
  output logic [31:0]      word0_data,
  output logic             word1_valid,
  output logic             word1_vc,
  output logic [31:0]      word1_data,
  input  logic [1:0]       route_valid,
  input  logic [1:0]       route_valid_next,
  input  logic [1:0][6:0]  route_best,
  input  logic [1:0][6:0]  route_nofar,
  input  logic [1:0]       route_fault,
  input  logic [1:0]       route_eject,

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

  input  logic [1:0]       answer_ready,
  input  logic [1:0]       answer_ready_next,
  output logic [1:0]       answer_request,
  output logic [1:0]       answer_nack,
  output logic [1:0]       answer_seq,
  output logic             ev_crc_err
);

  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // queue entry fields
  localparam int E_FIRST = 32;
  localparam int E_LAST = 33;
  localparam int E_GOOD = 34;
  localparam int E_MARKER = 35;
  localparam int E_ANSWER = 36;
  // marker of a packet that ended before its word 0, so it has no slot
  localparam int E_FRAGMENT = 0;

  // control flags of the head entry, kept in registers of their own
  localparam int F_FIRST = 0;
  localparam int F_LAST = 1;
  localparam int F_MARKER = 2;
  localparam int F_ANSWER = 3;
  localparam int F_FRAGMENT = 4;

  logic        stage_valid;
  logic [15:0] stage_data;
  logic        stage_last;
  logic        stage_vc;
  logic        stage_other;
  logic        tail_vc;
  logic        stage_consume;

  logic [1:0]       tail_half;
  logic [1:0]       fresh;
  logic [1:0][15:0] tail_low;
  logic [1:0][15:0] route_low;
  logic [1:0][5:0]  word_index;
  logic [1:0][5:0]  length;
  logic [1:0]       length_bad;
  logic [1:0]       prio_bad;
  logic [1:0]       tail_drop;
  logic [1:0]       close_pending;
  logic [1:0]       close_pending_r;
  logic [1:0]       close_answer;
  logic [1:0]       close_fragment;
  logic [1:0]       route_wait;

  logic [1:0][1:0][36:0] queue_entry;
  logic [1:0]            queue_write_ptr;
  logic [1:0]            queue_write_ptr_r;
  logic [1:0]            queue_read_ptr;
  logic [1:0]            queue_read_ptr_r;
  logic [1:0][1:0]       queue_count;
  logic [1:0][1:0]       queue_count_r;
  logic [1:0][1:0]       queue_count_next;
  logic [1:0]            push;
  logic [1:0][36:0]      push_entry;
  logic [1:0]            pop;
  logic [1:0][36:0]      head;
  logic [1:0][4:0]       head_flag;
  logic [1:0][4:0]       head_flag_r;
  logic [1:0]            head_valid;
  logic [1:0]            word_ptr;
  logic [1:0]            check_head;

  logic [1:0]       launch;
  logic [1:0]       active_next;
  logic [1:0]       drop_next;
  logic [1:0]       claim_granted;
  logic [1:0]       claim_refused;
  logic [1:0]       request_next;
  logic [1:0]       granted_next;
  logic [1:0]       refused_next;
  logic [1:0]       claim_busy;
  logic [1:0]       active;
  logic [1:0]       head_drop;
  logic [1:0]       current_seq;
  logic [1:0]       route_pending;
  logic [1:0]       route_arrived;
  logic [1:0]       wait_next;
  logic [1:0]       pending_next;
  logic [1:0]       crc_error_pending;
  logic [1:0]       crc_error_pending_r;

  logic [1:0]        hit;
  logic [1:0]        accept;
  logic [1:0]        consume;
  logic [1:0]        open_consume;
  logic              open_taken;
  logic [1:0]        flit0_load;
  logic [1:0]        word0_load;
  logic [1:0]        word1_load;
  logic [1:0]        crc_step;
  logic [1:0]        crc_start;
  logic [1:0][31:0]  crc_state;
  logic [1:0]        limit_hit;
  logic [1:0]        push_word;
  logic [1:0]        refuse;
  logic [1:0]        taken;
  logic [1:0]        end_taken;
  logic [1:0]        end_marker;
  logic [1:0]        end_word;
  logic [1:0]        offer_next;
  logic [1:0]        end_flush;
  logic [1:0]        bad_end;
  logic [1:0]        fragment_end;
  logic [1:0]        head_good;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign close_pending = slice_live ? close_pending_r : '0;
  assign queue_write_ptr = slice_live ? queue_write_ptr_r : '0;
  assign queue_read_ptr = slice_live ? queue_read_ptr_r : '0;
  assign queue_count = slice_live ? queue_count_r : '0;
  assign head_flag = slice_live ? head_flag_r : '0;
  assign crc_error_pending = slice_live ? crc_error_pending_r : '0;

  // flit stage
  assign fifo_read = !fifo_empty && !flush && (!stage_valid || stage_consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_last <= 1'b0;
      stage_vc <= 1'b0;
      stage_other <= 1'b1;
      tail_vc <= 1'b1;
    end else if (!stage_valid || stage_consume) begin
      stage_valid <= fifo_read;
      stage_data <= fifo_data[15:0];
      stage_last <= fifo_data[16];
      stage_vc <= fifo_data[17];
      stage_other <= !fifo_data[17];
      tail_vc <= fifo_data[17];
    end
  end

  // the take as it would be without close, which the watchdog and transmit get with close applied last.
  // close comes from the watchdog and its loop back through the take would cross the port twice. the
  // watchdog clears its timer whenever close is set, so it takes the flit without the close term
  assign stage_consume = |consume;
  assign open_taken = |open_consume;
  assign flit_seen = open_taken && !discard;
  assign flit_arrived = open_taken && !close;
  assign last_seen = open_taken && !close && !discard && stage_last;
  assign packet_open = |tail_half || |word_index;

  // route unit strobes
  // the destination in word 0 comes from copies of the low halves and of stage_vc that serve the route
  // unit alone, so that they can be placed beside it. the copies reset to other values than the
  // originals, so that synthesis keeps both
  assign flit0_valid = |flit0_load;
  assign flit0_data = stage_data;
  assign word0_valid = |word0_load;
  assign word0_vc = stage_vc;
  assign word0_data = {stage_data, route_low[tail_vc]};
  assign word1_valid = |word1_load;
  assign word1_vc = stage_vc;
  assign word1_data = {stage_data, tail_low[stage_vc]};

  for (genvar v = 0; v < 2; v++) begin : channel

    logic [31:0] word;
    logic        first_word;
    logic        good_base;
    logic        check_pending;
    logic        check_pending_r;
    logic        check_base;
    logic        check_ptr;
    logic        check_good;

    // slice registers as read through the slice request (rtr_fabric_port)
    assign check_pending = slice_live ? check_pending_r : '0;

    assign word = {stage_data, tail_low[v]};
    assign first_word = word_index[v] == 6'd0;
    assign hit[v] = stage_valid && stage_vc == 1'(v) && !close;
    assign limit_hit[v] = word_index[v] >= 6'd2 && word_index[v] >= (length_bad[v] ? 6'd40 : length[v]);
    assign good_base = word_index[v] >= 6'd7 && !length_bad[v] && !prio_bad[v] && word_index[v] + 6'd1 == length[v];

    // take the staged flit
    // written as flat terms of registers, so that the strobes towards the route unit stay short. a word 0 or
    // word 1 is never at the length limit, which leaves its strobe without the compare
    assign accept[v] = hit[v] && !discard && !tail_drop[v] && !close_pending[v];
    assign push_word[v] = accept[v] && tail_half[v] && !(first_word && claim_busy[v]) && !limit_hit[v]
                          && queue_count[v] != 2'd2;
    assign crc_step[v] = accept[v] && (!tail_half[v] || push_word[v]);
    assign crc_start[v] = accept[v] && !tail_half[v] && first_word;
    assign open_consume[v] = stage_valid && stage_vc == 1'(v)
                             && (discard || tail_drop[v] || (!close_pending[v] && (!tail_half[v]
                                 || (!(first_word && claim_busy[v]) && (limit_hit[v] || queue_count[v] != 2'd2)))));
    assign consume[v] = open_consume[v] && !close;
    assign flit0_load[v] = accept[v] && !tail_half[v] && first_word && !stage_last;
    assign word0_load[v] = accept[v] && tail_half[v] && first_word && !claim_busy[v] && queue_count[v] != 2'd2;
    assign word1_load[v] = accept[v] && tail_half[v] && word_index[v] == 6'd1 && queue_count[v] != 2'd2;

    // assembly context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_half[v] <= 1'b0;
        tail_low[v] <= '0;
        word_index[v] <= '0;
        length[v] <= '0;
        length_bad[v] <= 1'b0;
        prio_bad[v] <= 1'b0;
        tail_drop[v] <= 1'b0;
        close_pending_r[v] <= 1'b0;
        close_answer[v] <= 1'b0;
        close_fragment[v] <= 1'b0;
      end else if (close && (tail_half[v] || word_index[v] != 6'd0)) begin
        tail_half[v] <= 1'b0;
        word_index[v] <= '0;
        tail_drop[v] <= 1'b0;
        close_pending_r[v] <= 1'b1;
        close_answer[v] <= 1'b0;
        close_fragment[v] <= word_index[v] == 6'd0;
      end else if (close_pending[v]) begin
        if (queue_count[v] != 2'd2) begin
          close_pending_r[v] <= 1'b0;
        end
      end else if (hit[v] && consume[v] && !discard) begin
        if (tail_drop[v]) begin
          tail_drop[v] <= !stage_last;
          if (stage_last) begin
            word_index[v] <= '0;
            close_pending_r[v] <= 1'b1;
            close_answer[v] <= 1'b1;
            close_fragment[v] <= 1'b0;
          end
        end else if (!tail_half[v]) begin
          if (stage_last) begin
            word_index[v] <= '0;
            close_pending_r[v] <= 1'b1;
            close_answer[v] <= 1'b1;
            close_fragment[v] <= first_word;
          end else begin
            tail_half[v] <= 1'b1;
            tail_low[v] <= stage_data;
          end
          if (first_word) begin
            prio_bad[v] <= stage_data[15] != 1'(v);
          end
        end else if (limit_hit[v]) begin
          // a packet longer than its length field is dropped up to its last flit and then closed,
          // so that its nack is a late answer
          tail_half[v] <= 1'b0;
          tail_drop[v] <= !stage_last;
          if (stage_last) begin
            word_index[v] <= '0;
            close_pending_r[v] <= 1'b1;
            close_answer[v] <= 1'b1;
            close_fragment[v] <= 1'b0;
          end
        end else begin
          tail_half[v] <= 1'b0;
          word_index[v] <= stage_last ? 6'd0 : word_index[v] + 6'd1;
          if (word_index[v] == 6'd1) begin
            length[v] <= word[5:0];
            length_bad[v] <= word[5:0] < 6'd8 || word[5:0] > 6'd40;
          end
        end
      end
    end

    // low half for the route unit, loaded with tail_low
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route_low[v] <= '1;
      end else if (accept[v] && !tail_half[v] && !stage_last) begin
        route_low[v] <= stage_data;
      end
    end

    // packet start for the crc, following tail_half and word_index in every branch above, so that the
    // crc takes its start from a register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh[v] <= 1'b1;
      end else if (close && (tail_half[v] || word_index[v] != 6'd0)) begin
        fresh[v] <= 1'b1;
      end else if (close_pending[v]) begin
        fresh[v] <= fresh[v];
      end else if (hit[v] && consume[v] && !discard) begin
        if (tail_drop[v]) begin
          if (stage_last) begin
            fresh[v] <= !tail_half[v];
          end
        end else if (!tail_half[v]) begin
          fresh[v] <= stage_last;
        end else if (limit_hit[v]) begin
          fresh[v] <= stage_last || word_index[v] == 6'd0;
        end else begin
          fresh[v] <= stage_last || word_index[v] + 6'd1 == 6'd0;
        end
      end
    end

    // word queue
    always_comb begin
      push[v] = 1'b0;
      push_entry[v] = '0;
      if (push_word[v]) begin
        push[v] = 1'b1;
        push_entry[v] = {1'b0, 1'b0, 1'b0, stage_last, first_word, word};
      end else if (close_pending[v] && queue_count[v] != 2'd2) begin
        push[v] = 1'b1;
        push_entry[v] = {close_answer[v], 1'b1, 1'b0, 1'b0, 1'b0, 31'd0, close_fragment[v]};
      end
    end

    assign queue_count_next[v] = queue_count[v] + 2'(push[v]) - 2'(pop[v]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write_ptr_r[v] <= 1'b0;
        queue_read_ptr_r[v] <= 1'b0;
        queue_count_r[v] <= '0;
      end else begin
        if (push[v]) begin
          queue_write_ptr_r[v] <= !queue_write_ptr[v];
        end
        if (pop[v]) begin
          queue_read_ptr_r[v] <= !queue_read_ptr[v];
        end
        queue_count_r[v] <= queue_count_next[v];
      end
    end

    // crc result of a last word
    // the residue is compared on the crc register in the cycle after the last word is queued and then
    // written into its entry, which keeps the channel select and the xor tree off the compare. the entry
    // can be at the head in that cycle, so the result is passed around the queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_pending_r <= 1'b0;
      end else begin
        check_pending_r <= push_word[v] && stage_last;
      end
    end

    always_ff @(posedge clk) begin
      if (push_word[v] && stage_last) begin
        check_base <= good_base;
        check_ptr <= queue_write_ptr[v];
      end
    end

    assign check_good = check_base && crc_state[v] == RESIDUE;

    always_ff @(posedge clk) begin
      if (push[v]) begin
        queue_entry[v][queue_write_ptr[v]] <= push_entry[v];
      end
      if (check_pending) begin
        queue_entry[v][check_ptr][E_GOOD] <= check_good;
      end
    end

    assign head[v] = queue_entry[v][queue_read_ptr[v]];

    // the flags of the next head are chosen ahead, so that the word offered to the buffer and the pop
    // decision do not wait for the read pointer mux
    logic        read_next;
    logic [36:0] head_next;

    assign read_next = pop[v] ? !queue_read_ptr[v] : queue_read_ptr[v];
    assign head_next = push[v] && queue_write_ptr[v] == read_next ? push_entry[v] : queue_entry[v][read_next];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_flag_r[v] <= '0;
      end else begin
        head_flag_r[v] <= {head_next[E_FRAGMENT], head_next[E_ANSWER], head_next[E_MARKER], head_next[E_LAST],
                         head_next[E_FIRST]};
      end
    end
    // the word and its check result reach the buffer from registers that a port reset leaves alone. word_ptr
    // follows queue_read_ptr, and check_head marks a last word that is at the head in the cycle of its check
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        word_ptr[v] <= 1'b0;
        check_head[v] <= 1'b0;
      end else begin
        word_ptr[v] <= read_next;
        check_head[v] <= push_word[v] && stage_last && read_next == queue_write_ptr[v];
      end
    end

    assign head_good[v] = check_head[v] ? check_good : queue_entry[v][word_ptr[v]][E_GOOD];
    assign head_valid[v] = queue_count[v] != 2'd0;

    // claim ahead: the next packet claims while the open one is still written, and at most one
    // claim is outstanding, so a third packet waits until the first has ended
    assign claim_busy[v] = in_claim_req[v] || claim_granted[v] || claim_refused[v];
    assign launch[v] = push_word[v] && first_word;

    always_comb begin
      request_next[v] = in_claim_req[v];
      granted_next[v] = claim_granted[v];
      refused_next[v] = claim_refused[v];
      if (launch[v] && !flush) begin
        request_next[v] = port_enable;
        refused_next[v] = !port_enable;
      end else if (in_claim_req[v] && in_claim_done[v]) begin
        request_next[v] = 1'b0;
        granted_next[v] = in_claim_ok[v];
        refused_next[v] = !in_claim_ok[v];
      end else if (flush) begin
        granted_next[v] = claim_granted[v] && active[v];
        refused_next[v] = 1'b0;
      end else begin
        if (taken[v] && head_flag[v][F_FIRST]) begin
          granted_next[v] = 1'b0;
        end
        if (refuse[v]) begin
          refused_next[v] = 1'b0;
        end
      end
    end

    // kept through a port reset until the buffer answers
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        in_claim_req[v] <= 1'b0;
        in_claim_sender[v] <= '0;
        in_claim_dest[v] <= '0;
        claim_granted[v] <= 1'b0;
        claim_refused[v] <= 1'b0;
      end else begin
        if (push_word[v] && first_word) begin
          in_claim_sender[v] <= word[30:16];
          in_claim_dest[v] <= word[14:0];
        end
        in_claim_req[v] <= request_next[v];
        claim_granted[v] <= granted_next[v];
        claim_refused[v] <= refused_next[v];
      end
    end

    // head of the queue towards the buffer
    assign in_word_data[v] = queue_entry[v][word_ptr[v]][31:0];
    assign taken[v] = in_word_taken[v] && in_word_valid[v];
    assign refuse[v] = head_valid[v] && !head_flag[v][F_MARKER] && head_flag[v][F_FIRST] && !active[v] && !head_drop[v]
                       && claim_refused[v] && answer_ready[v];
    assign end_taken[v] = in_word_taken[v] && end_word[v];

    // a packet closed before its word 0 only gets its count, and its nack when its last flit came
    assign fragment_end[v] = head_valid[v] && head_flag[v][F_MARKER] && head_flag[v][F_FRAGMENT] && !active[v] && !head_drop[v]
                             && (!head_flag[v][F_ANSWER] || answer_ready[v]);

    always_comb begin
      pop[v] = taken[v] || end_marker[v] || refuse[v];
      if (head_valid[v] && head_flag[v][F_MARKER] && !active[v]) begin
        pop[v] = head_flag[v][F_FRAGMENT] && !head_drop[v] ? fragment_end[v] : !head_drop[v] || !route_wait[v];
      end
      if (head_valid[v] && !head_flag[v][F_MARKER] && head_drop[v]) begin
        pop[v] = !head_flag[v][F_LAST] || !route_wait[v];
      end
      if (head_valid[v] && !head_flag[v][F_MARKER] && !head_flag[v][F_FIRST] && !head_drop[v] && !active[v]) begin
        pop[v] = 1'b1;
      end
    end

    always_comb begin
      active_next[v] = active[v];
      drop_next[v] = head_drop[v];
      if (taken[v]) begin
        active_next[v] = !head_flag[v][F_LAST];
      end
      if (end_marker[v]) begin
        active_next[v] = 1'b0;
      end
      if (refuse[v]) begin
        drop_next[v] = !head_flag[v][F_LAST];
      end
      if (pop[v] && head_drop[v] && (head_flag[v][F_LAST] || head_flag[v][F_MARKER])) begin
        drop_next[v] = 1'b0;
      end
      if (flush) begin
        active_next[v] = 1'b0;
        drop_next[v] = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        active[v] <= 1'b0;
        head_drop[v] <= 1'b0;
        current_seq[v] <= 1'b0;
      end else begin
        active[v] <= active_next[v];
        head_drop[v] <= drop_next[v];
        if (taken[v] && head_flag[v][F_FIRST]) begin
          current_seq[v] <= head[v][31];
        end
      end
    end

    assign in_end_valid[v] = end_taken[v] || end_marker[v] || end_flush[v];
    assign in_end_good[v] = end_taken[v] && head_good[v];
    assign bad_end[v] = (end_taken[v] && !head_good[v]) || end_marker[v] || fragment_end[v];

    // answers to the neighbour
    assign answer_request[v] = end_taken[v] || (end_marker[v] && head_flag[v][F_ANSWER]) || refuse[v]
                               || (fragment_end[v] && head_flag[v][F_ANSWER]);
    assign answer_nack[v] = !(end_taken[v] && head_good[v]);
    assign answer_seq[v] = (refuse[v] || head_flag[v][F_FIRST]) ? head[v][31] : current_seq[v];

    // route result, passed on once the packet owns a slot. the route unit holds its decision until
    // the next word 1 of the channel, which cannot come before this one is passed on
    assign route_arrived[v] = route_valid[v] && !head_drop[v] && !refuse[v];
    assign wait_next[v] = word1_load[v] || (route_wait[v] && !route_valid[v]);
    assign pending_next[v] = (route_pending[v] || route_arrived[v]) && !in_route_valid[v] && !refuse[v];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route_wait[v] <= 1'b0;
        route_pending[v] <= 1'b0;
      end else begin
        route_wait[v] <= wait_next[v];
        route_pending[v] <= pending_next[v];
      end
    end

    // outputs to the buffer
    // each is registered from the next state of its terms, because the buffer sits across the die and
    // takes them into deep logic. only the end of a written packet waits for the take, which comes from
    // the buffer in the same cycle. they are kept through a port reset and go idle with idle_next, because
    // the queue they are computed from clears one edge after the reset is requested
    logic [4:0] flag_next;
    logic       valid_next;
    logic       refuse_next;
    logic       ready_next;
    logic       marker_next;
    logic       route_next;

    assign flag_next = {head_next[E_FRAGMENT], head_next[E_ANSWER], head_next[E_MARKER], head_next[E_LAST],
                        head_next[E_FIRST]};
    assign valid_next = queue_count_next[v] != 2'd0;
    assign ready_next = answer_ready_next[v] && !wait_next[v] && !pending_next[v];
    assign refuse_next = valid_next && !flag_next[F_MARKER] && flag_next[F_FIRST] && !active_next[v] && !drop_next[v]
                         && refused_next[v] && answer_ready_next[v];
    assign offer_next[v] = valid_next && !flag_next[F_MARKER] && !drop_next[v] && !idle_next
                           && (active_next[v] || (flag_next[F_FIRST] && granted_next[v]))
                           && (!flag_next[F_LAST] || ready_next);
    assign marker_next = valid_next && flag_next[F_MARKER] && active_next[v] && !idle_next
                         && (!flag_next[F_ANSWER] || answer_ready_next[v]) && !wait_next[v] && !pending_next[v];
    // a granted claim is the oldest open packet once the one before it has ended
    assign route_next = (pending_next[v] || (route_valid_next[v] && !drop_next[v] && !refuse_next))
                        && (active_next[v] || granted_next[v]) && !idle_next;

    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        in_word_valid[v] <= 1'b0;
        end_word[v] <= 1'b0;
        end_marker[v] <= 1'b0;
        in_route_valid[v] <= 1'b0;
      end else begin
        in_word_valid[v] <= offer_next[v];
        end_word[v] <= offer_next[v] && flag_next[F_LAST];
        end_marker[v] <= marker_next;
        in_route_valid[v] <= route_next;
      end
    end

    // an open packet ends bad when the slice is flushed. this is kept through the port reset, like the
    // packet state it reads
    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        end_flush[v] <= 1'b0;
      end else begin
        end_flush[v] <= flush_next && (active_next[v] || granted_next[v]);
      end
    end

    assign in_route_best[v] = route_best[v];
    assign in_route_nofar[v] = route_nofar[v];
    assign in_route_fault[v] = route_fault[v];
    assign in_route_eject[v] = route_eject[v];

  end

  // the start is taken from the context registers rather than from the take decision, which gives the
  // same value whenever the crc steps and keeps the decision off the xor tree. the channel select comes
  // from a register of its own, kept inverted so that synthesis does not merge it with stage_vc, which
  // fans out to every context
  rtr_crc32 check (
    .clk        (clk),
    .rst_n      (hold_rst_n),
    .step       (|crc_step),
    .start      (fresh[!stage_other]),
    .select     (!stage_other),
    .data       (stage_data),
    .state      (crc_state),
    .state_next ()
  );

  // one crc event a cycle
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      ev_crc_err <= 1'b0;
    end else begin
      ev_crc_err <= |crc_error_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_pending_r <= '0;
    end else begin
      if (crc_error_pending[1]) begin
        crc_error_pending_r <= {bad_end[1], crc_error_pending[0] || bad_end[0]};
      end else begin
        crc_error_pending_r <= {bad_end[1], bad_end[0]};
      end
    end
  end

endmodule
