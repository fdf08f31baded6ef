module tb_stub_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       in_claim_req,
  input  logic [1:0][14:0] in_claim_sender,
  input  logic [1:0][14:0] in_claim_dest,
  output logic [1:0]       in_claim_done,
  output logic [1:0]       in_claim_ok,
  input  logic [1:0]       in_word_valid,
  input  logic [1:0][31:0] in_word_data,
  output logic [1:0]       in_word_taken,
  input  logic [1:0]       in_route_valid,
  input  logic [1:0][6:0]  in_route_best,
  input  logic [1:0][6:0]  in_route_nofar,
  input  logic [1:0]       in_route_fault,
  input  logic [1:0]       in_route_eject,
  input  logic [1:0]       in_end_valid,
  input  logic [1:0]       in_end_good,
  input  logic [1:0]       out_open,
  input  logic [1:0]       out_word_ready,
  output logic [1:0]       out_word_valid,
  output logic [1:0][31:0] out_word_data,
  output logic [1:0][5:0]  out_word_index,
  output logic [1:0]       out_word_last,
  output logic [1:0]       out_word_bad,
  output logic [1:0]       out_word_nofar,
  output logic [1:0]       out_word_fault,
  input  logic [1:0]       out_ack,
  input  logic [1:0]       out_nack,
  output logic             out_wanted,
  input  logic             slice_in_reset
);

  // packets this side sends, by id
  logic [31:0] tx_mem [128][40];
  int          tx_len [128];
  logic        tx_bad [128];
  int          send_queue [2][$];
  int          outstanding [2][$];
  int          acks [2];
  int          nacks [2];
  int          next_id;
  int          backoff [2];
  bit          pause_send;
  bit          reading [2];
  int          read_id [2];
  int          read_index [2];
  int          read_phase [2];

  // packets this side received
  logic [31:0] rx_mem [256][40];
  int          rx_len [256];
  bit          rx_good [256];
  int          rx_vc [256];
  bit          rx_eject [256];
  bit          cur_eject [2];
  bit          ahead [2];
  int          claims_ahead;
  int          rx_count;
  logic [31:0] cur_words [2][40];
  int          cur_len [2];
  bit          open_packet [2];
  int          claim_wait [2];
  int          write_phase [2];
  bit          route_seen [2];
  int          refuse_next;
  int          claim_delay;
  int          errors;
  int          words_taken;
  int          phase;

  function automatic int make_packet(int vc, int len, int seed, logic [14:0] dest, logic [14:0] sender);
    int id;
    id = next_id;
    next_id = next_id + 1;
    tx_len[id] = len;
    tx_bad[id] = 1'b0;
    tx_mem[id][0] = {1'b0, sender, 1'(vc), dest};
    tx_mem[id][1] = {15'(seed), 1'b0, 1'b0, 5'd20, 4'd3, 6'(len)};
    tx_mem[id][2] = 32'(id);
    for (int k = 3; k < len; k++) begin
      tx_mem[id][k] = $urandom;
    end
    return id;
  endfunction

  function automatic void send(int id);
    int vc;
    vc = int'(tx_mem[id][0][15]);
    send_queue[vc].push_back(id);
  endfunction

  // queues are not tracked by continuous assignments, so sample them every cycle
  always @(posedge clk) begin
    out_wanted <= send_queue[0].size() != 0 || send_queue[1].size() != 0 || reading[0] || reading[1];
  end

  function automatic bit busy();
    return send_queue[0].size() != 0 || send_queue[1].size() != 0 || reading[0] || reading[1]
           || outstanding[0].size() != 0 || outstanding[1].size() != 0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 0;
      in_claim_done <= '0;
      in_claim_ok <= '0;
      out_word_valid <= '0;
      out_word_data <= '0;
      out_word_index <= '0;
      out_word_last <= '0;
      out_word_bad <= '0;
      out_word_nofar <= '0;
      out_word_fault <= '0;
      for (int v = 0; v < 2; v++) begin
        reading[v] <= 1'b0;
        claim_wait[v] <= 0;
        open_packet[v] <= 1'b0;
        ahead[v] = 1'b0;
        backoff[v] <= 0;
      end
    end else begin
      phase <= (phase + 1) % 4;
      in_claim_done <= '0;
      in_claim_ok <= '0;
      out_word_valid <= '0;
      for (int v = 0; v < 2; v++) begin

        // claims, answered after a delay like the slot table's two stages. a claim while a
        // packet is open takes the next slot ahead, and a third packet must wait for the first to end
        if (in_claim_req[v] && !in_claim_done[v]) begin
          if (ahead[v]) begin
            $display("%t %m ERROR claim with a claimed packet already waiting on vc %0d", $time, v);
            errors = errors + 1;
          end
          if (claim_wait[v] + 1 >= claim_delay) begin
            claim_wait[v] <= 0;
            in_claim_done[v] <= 1'b1;
            in_claim_ok[v] <= refuse_next == 0;
            if (refuse_next == 0) begin
              if (open_packet[v]) begin
                ahead[v] = 1'b1;
                claims_ahead = claims_ahead + 1;
              end else begin
                open_packet[v] <= 1'b1;
                cur_len[v] = 0;
                route_seen[v] = 1'b0;
                cur_eject[v] = 1'b0;
                write_phase[v] <= v == 1 ? 3 : $urandom_range(0, 2);
              end
            end else begin
              refuse_next = refuse_next - 1;
            end
          end else begin
            claim_wait[v] <= claim_wait[v] + 1;
          end
        end

        if (in_word_taken[v]) begin
          if (cur_len[v] < 40) begin
            cur_words[v][cur_len[v]] = in_word_data[v];
          end
          cur_len[v] = cur_len[v] + 1;
          words_taken = words_taken + 1;
        end

        // ends
        if (in_end_valid[v]) begin
          if (!open_packet[v]) begin
            $display("%t %m ERROR end without a claimed packet on vc %0d", $time, v);
            errors = errors + 1;
          end else begin
            if (in_end_good[v] && !route_seen[v]) begin
              $display("%t %m ERROR good end before route info on vc %0d", $time, v);
              errors = errors + 1;
            end
            for (int k = 0; k < cur_len[v]; k++) begin
              rx_mem[rx_count][k] = cur_words[v][k];
            end
            rx_len[rx_count] = cur_len[v];
            rx_good[rx_count] = in_end_good[v];
            rx_vc[rx_count] = v;
            rx_eject[rx_count] = cur_eject[v];
            rx_count = rx_count + 1;
          end
          // the slot claimed ahead becomes the open packet
          open_packet[v] <= ahead[v];
          if (ahead[v]) begin
            ahead[v] = 1'b0;
            cur_len[v] = 0;
            route_seen[v] = 1'b0;
            cur_eject[v] = 1'b0;
            write_phase[v] <= v == 1 ? 3 : $urandom_range(0, 2);
          end
        end

        if (in_route_valid[v]) begin
          if (!open_packet[v] || route_seen[v]) begin
            $display("%t %m ERROR route info without an open packet or twice on vc %0d", $time, v);
            errors = errors + 1;
          end
          route_seen[v] = 1'b1;
          cur_eject[v] = in_route_eject[v];
        end

        // replays wait out their back-off
        if (backoff[v] != 0) begin
          backoff[v] <= backoff[v] - 1;
        end

        // answers from the port
        if (out_ack[v] || out_nack[v]) begin
          if (outstanding[v].size() == 0) begin
            $display("%t %m ERROR answer with nothing outstanding on vc %0d", $time, v);
            errors = errors + 1;
          end else if (out_ack[v]) begin
            acks[v] = acks[v] + 1;
            void'(outstanding[v].pop_front());
          end else begin
            nacks[v] = nacks[v] + 1;
            send_queue[v].push_front(outstanding[v].pop_front());
            backoff[v] <= 16;
          end
        end

        // grant and read, one word a frame in the slot phase
        if (!reading[v] && send_queue[v].size() != 0 && out_open[v] && backoff[v] == 0 && !pause_send
            && !(out_nack[v] || out_ack[v])) begin
          reading[v] <= 1'b1;
          read_id[v] <= send_queue[v].pop_front();
          read_index[v] <= 0;
          read_phase[v] <= v == 1 ? 3 : $urandom_range(0, 2);
        end
        if (reading[v] && phase == read_phase[v] && out_word_ready[v] && !pause_send && !slice_in_reset) begin
          out_word_valid[v] <= 1'b1;
          out_word_data[v] <= tx_mem[read_id[v]][read_index[v]];
          out_word_index[v] <= 6'(read_index[v]);
          out_word_last[v] <= read_index[v] == tx_len[read_id[v]] - 1;
          out_word_bad[v] <= tx_bad[read_id[v]];
          out_word_nofar[v] <= 1'b0;
          out_word_fault[v] <= 1'b0;
          if (read_index[v] == 0) begin
            outstanding[v].push_back(read_id[v]);
          end
          if (read_index[v] == tx_len[read_id[v]] - 1) begin
            reading[v] <= 1'b0;
          end
          read_index[v] <= read_index[v] + 1;
        end
        if (reading[v] && slice_in_reset) begin
          reading[v] <= 1'b0;
          if (read_index[v] == 0) begin
            send_queue[v].push_front(read_id[v]);
          end
        end
      end
    end
  end

  // writes in the slot phase
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      in_word_taken[v] = in_word_valid[v] && open_packet[v] && phase == write_phase[v];
    end
  end

endmodule
