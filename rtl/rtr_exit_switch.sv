module rtr_exit_switch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            access_valid,
  input  logic [7:0][2:0]       access_output,
  input  logic [7:0]            access_vc,
  input  logic [7:0][5:0]       access_index,
  input  logic [7:0]            access_last,
  input  logic [7:0]            access_bad,
  input  logic [7:0]            access_nofar,
  input  logic [7:0]            access_fault,
  input  logic [7:0][31:0]      read_data,
  input  logic [6:0]            output_hold,
  output logic [6:0][1:0]       out_word_valid,
  output logic [6:0][1:0][31:0] out_word_data,
  output logic [6:0][1:0][5:0]  out_word_index,
  output logic [6:0][1:0]       out_word_last,
  output logic [6:0][1:0]       out_word_bad,
  output logic [6:0][1:0]       out_word_nofar,
  output logic [6:0][1:0]       out_word_fault
);

  logic [6:0][7:0]  select_next;
  logic [6:0][1:0]  valid_next;
  logic [6:0][9:0]  tag_next;
  logic [6:0][7:0]  select;
  logic [6:0][1:0]  valid;
  logic [6:0][9:0]  tag;
  logic [6:0][31:0] word;

  // The bank and channel of each output are decoded a cycle ahead, from the tag that travels
  // beside the SRAM access, so the read data passes only an AND-OR on its way to the ports.
  // The index and flags of the word come from the same tag and are registered per output.
  // Normal reads use phases 0 to 2 and priority reads phase 3, so at most one bank serves an
  // output per cycle.
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      valid_next[o] = '0;
      tag_next[o] = '0;
      for (int b = 0; b < 8; b++) begin
        select_next[o][b] = access_valid[b] & (access_output[b] == 3'(o)) & ~output_hold[o];
        valid_next[o][0] = valid_next[o][0] | (select_next[o][b] & ~access_vc[b]);
        valid_next[o][1] = valid_next[o][1] | (select_next[o][b] & access_vc[b]);
        tag_next[o] = tag_next[o] | ({access_fault[b], access_nofar[b], access_bad[b], access_last[b], access_index[b]} & {10{select_next[o][b]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      valid <= '0;
      tag <= '0;
    end else begin
      select <= select_next;
      valid <= valid_next;
      tag <= tag_next;
    end
  end

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      word[o] = '0;
      for (int b = 0; b < 8; b++) begin
        word[o] = word[o] | (read_data[b] & {32{select[o][b]}});
      end
    end
  end

  // both channels of an output share the word lines
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      out_word_valid[o][0] = valid[o][0];
      out_word_valid[o][1] = valid[o][1];
      for (int v = 0; v < 2; v++) begin
        out_word_data[o][v] = word[o];
        out_word_index[o][v] = tag[o][5:0];
        out_word_last[o][v] = tag[o][6];
        out_word_bad[o][v] = tag[o][7];
        out_word_nofar[o][v] = tag[o][8];
        out_word_fault[o][v] = tag[o][9];
      end
    end
  end

endmodule
