module rtr_exit_switch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            access_valid,
  input  logic [7:0][2:0]       access_output,
  input  logic [7:0]            access_vc,
  input  logic [7:0][31:0]      read_data,
  input  logic [7:0][5:0]       read_index,
  input  logic [7:0]            read_last,
  input  logic [7:0]            read_bad,
  input  logic [7:0]            read_nofar,
  input  logic [7:0]            read_fault,
  input  logic [6:0]            output_hold,
  output logic [6:0][1:0]       out_word_valid,
  output logic [6:0][1:0][31:0] out_word_data,
  output logic [6:0][1:0][5:0]  out_word_index,
  output logic [6:0][1:0]       out_word_last,
  output logic [6:0][1:0]       out_word_bad,
  output logic [6:0][1:0]       out_word_nofar,
  output logic [6:0][1:0]       out_word_fault
);

  localparam int FIELDS = 32 + 6 + 4;

  logic [7:0][FIELDS-1:0] bank_word;
  logic [6:0][7:0]        select_next;
  logic [6:0][1:0]        valid_next;
  logic [6:0][7:0]        select;
  logic [6:0][1:0]        valid;
  logic [6:0][FIELDS-1:0] word;

  // The bank and channel of each output are decoded a cycle ahead, from the tag that travels
  // beside the SRAM access, so the read data passes only an AND-OR on its way to the ports.
  // Normal reads use phases 0 to 2 and priority reads phase 3, so at most one bank serves an
  // output per cycle.
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      valid_next[o] = '0;
      for (int b = 0; b < 8; b++) begin
        select_next[o][b] = access_valid[b] & (access_output[b] == 3'(o)) & ~output_hold[o];
        valid_next[o][0] = valid_next[o][0] | (select_next[o][b] & ~access_vc[b]);
        valid_next[o][1] = valid_next[o][1] | (select_next[o][b] & access_vc[b]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      valid <= '0;
    end else begin
      select <= select_next;
      valid <= valid_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_word[b] = {read_fault[b], read_nofar[b], read_bad[b], read_last[b], read_index[b], read_data[b]};
    end
    for (int o = 0; o < 7; o++) begin
      word[o] = '0;
      for (int b = 0; b < 8; b++) begin
        word[o] = word[o] | (bank_word[b] & {FIELDS{select[o][b]}});
      end
    end
  end

  // both channels of an output share the word lines
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      out_word_valid[o][0] = valid[o][0];
      out_word_valid[o][1] = valid[o][1];
      for (int v = 0; v < 2; v++) begin
        out_word_data[o][v] = word[o][31:0];
        out_word_index[o][v] = word[o][37:32];
        out_word_last[o][v] = word[o][38];
        out_word_bad[o][v] = word[o][39];
        out_word_nofar[o][v] = word[o][40];
        out_word_fault[o][v] = word[o][41];
      end
    end
  end

endmodule
