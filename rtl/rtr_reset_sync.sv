module rtr_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan shift drives every flop reset straight from the pin
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
