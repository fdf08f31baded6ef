module rtr_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_out
);

  logic divided;

  // reset high, so the first rising edge comes on the second clock edge after
  // reset, together with phase 2 of the frame counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divided <= 1'b1;
    end else begin
      divided <= ~divided;
    end
  end

  rtr_clock_mux select (
    .functional_clk(divided),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(clk_out)
  );

endmodule
