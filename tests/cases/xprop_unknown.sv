module rtr_top (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic [7:0] loc_in_data,
  output logic [7:0] loc_out_data,
  output logic       loc_out_valid,
  output logic       irq
);

  logic [7:0] held;

  // no reset, so held and the valid behind it stay unknown
  always_ff @(posedge core_clk) begin
    held <= held;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_data <= '0;
      loc_out_valid <= 1'b0;
    end else begin
      loc_out_data <= loc_in_data;
      loc_out_valid <= ^held;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq <= 1'b0;
    end else begin
      irq <= ^loc_in_data;
    end
  end

endmodule
