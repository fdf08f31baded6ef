module rtr_entry_switch (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [6:0][1:0][31:0] in_word_data,
  input  logic [6:0]            port_vc,
  input  logic [7:0][6:0]       write_port_next,
  output logic [7:0][31:0]      write_data
);

  logic [6:0][31:0] port_word;
  logic [7:0][6:0]  write_port;

  // writing input of every bank, one-hot, prepared by the slot table a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_port <= '0;
    end else begin
      write_port <= write_port_next;
    end
  end

  // one virtual channel per phase, so each input offers one word
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      port_word[p] = port_vc[p] ? in_word_data[p][1] : in_word_data[p][0];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_data[b] = '0;
      for (int p = 0; p < 7; p++) begin
        write_data[b] = write_data[b] | (port_word[p] & {32{write_port[b][p]}});
      end
    end
  end

endmodule
