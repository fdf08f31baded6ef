module rtr_exit_switch (
  input  logic [7:0]            read_valid,
  input  logic [7:0][31:0]      read_data,
  input  logic [7:0][2:0]       read_output,
  input  logic [7:0]            read_vc,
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

  localparam int FIELDS = 32 + 6 + 5;

  logic [7:0][FIELDS-1:0] bank_word;
  logic [6:0][7:0]        hit;
  logic [6:0][2:0]        bank;
  logic [6:0]             present;
  logic [6:0][FIELDS-1:0] word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_word[b] = {read_fault[b], read_nofar[b], read_bad[b], read_last[b], read_vc[b], read_index[b], read_data[b]};
    end
  end

  // normal reads use phases 0 to 2 and priority reads phase 3, so at most one bank serves an output per cycle
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      logic [FIELDS-1:0] pair01;
      logic [FIELDS-1:0] pair23;
      logic [FIELDS-1:0] pair45;
      logic [FIELDS-1:0] pair67;
      logic [FIELDS-1:0] low;
      logic [FIELDS-1:0] high;
      for (int b = 0; b < 8; b++) begin
        hit[o][b] = read_valid[b] & (read_output[b] == 3'(o));
      end
      bank[o][0] = hit[o][1] | hit[o][3] | hit[o][5] | hit[o][7];
      bank[o][1] = hit[o][2] | hit[o][3] | hit[o][6] | hit[o][7];
      bank[o][2] = hit[o][4] | hit[o][5] | hit[o][6] | hit[o][7];
      present[o] = (|hit[o]) & ~output_hold[o];
      pair01 = bank[o][0] ? bank_word[1] : bank_word[0];
      pair23 = bank[o][0] ? bank_word[3] : bank_word[2];
      pair45 = bank[o][0] ? bank_word[5] : bank_word[4];
      pair67 = bank[o][0] ? bank_word[7] : bank_word[6];
      low = bank[o][1] ? pair23 : pair01;
      high = bank[o][1] ? pair67 : pair45;
      word[o] = bank[o][2] ? high : low;
    end
  end

  // both channels of an output share the word lines
  always_comb begin
    for (int o = 0; o < 7; o++) begin
      out_word_valid[o][0] = present[o] & ~word[o][38];
      out_word_valid[o][1] = present[o] & word[o][38];
      for (int v = 0; v < 2; v++) begin
        out_word_data[o][v] = word[o][31:0];
        out_word_index[o][v] = word[o][37:32];
        out_word_last[o][v] = word[o][39];
        out_word_bad[o][v] = word[o][40];
        out_word_nofar[o][v] = word[o][41];
        out_word_fault[o][v] = word[o][42];
      end
    end
  end

endmodule
