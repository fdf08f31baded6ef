module rtr_entry_switch (
  input  logic [6:0][1:0][31:0] in_word_data,
  input  logic [6:0]            port_vc,
  input  logic [7:0][2:0]       write_input,
  output logic [7:0][31:0]      write_data
);

  logic [6:0][31:0] port_word;

  // one virtual channel per phase, so each input offers one word
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      port_word[p] = port_vc[p] ? in_word_data[p][1] : in_word_data[p][0];
    end
  end

  // seven-way mux tree per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [31:0] pair01;
      logic [31:0] pair23;
      logic [31:0] pair45;
      logic [31:0] low;
      logic [31:0] high;
      pair01 = write_input[b][0] ? port_word[1] : port_word[0];
      pair23 = write_input[b][0] ? port_word[3] : port_word[2];
      pair45 = write_input[b][0] ? port_word[5] : port_word[4];
      low = write_input[b][1] ? pair23 : pair01;
      high = write_input[b][1] ? port_word[6] : pair45;
      write_data[b] = write_input[b][2] ? high : low;
    end
  end

endmodule
