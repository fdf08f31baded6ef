/* loc_out_valid is missing */
library (rtr_top_missing_port) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell ("rtr_top") {
    pin("core_clk") {
      direction : input;
      capacitance : 0.002;
    }
    pin("pclk") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab0_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab1_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab2_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab3_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab4_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("fab5_clk_in") {
      direction : input;
      capacitance : 0.002;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.002;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.002;
    }
    pin("loc_in_valid") {
      direction : input;
      capacitance : 0.002;
    }
    pin("loc_in_data[0]") {
      direction : input;
      capacitance : 0.002;
    }
    pin("loc_in_data[1]") {
      direction : input;
      capacitance : 0.002;
    }
  }
}
