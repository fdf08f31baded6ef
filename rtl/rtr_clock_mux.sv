module rtr_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = (functional_clk & ~test_mode) | (test_clk & test_mode);

endmodule
