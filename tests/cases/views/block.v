module rtr_top (core_clk, pclk, fab0_clk_in, fab1_clk_in, fab2_clk_in, fab3_clk_in, fab4_clk_in, fab5_clk_in,
  test_mode, scan_en, loc_in_valid, loc_in_data, loc_out_valid);
  input core_clk;
  input pclk;
  input fab0_clk_in;
  input fab1_clk_in;
  input fab2_clk_in;
  input fab3_clk_in;
  input fab4_clk_in;
  input fab5_clk_in;
  input test_mode;
  input scan_en;
  input loc_in_valid;
  input [1:0] loc_in_data;
  output loc_out_valid;
  wire clock, taken, held;
  sg13g2_buf_4 clock_root (.A(core_clk), .X(clock));
  sg13g2_dfrbp_1 in_reg (.CLK(clock), .D(loc_in_valid), .RESET_B(1'b1), .Q(taken));
  sg13g2_dfrbp_1 out_reg (.CLK(clock), .D(taken), .RESET_B(1'b1), .Q(held));
  sg13g2_dfrbp_1 data_reg0 (.CLK(clock), .D(loc_in_data[0]), .RESET_B(1'b1));
  sg13g2_dfrbp_1 data_reg1 (.CLK(clock), .D(loc_in_data[1]), .RESET_B(1'b1));
  sg13g2_buf_4 out_buffer (.A(held), .X(loc_out_valid));
endmodule
