/* spare_out is not a port of the netlist */
library (rtr_top_extra_port) {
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
    pin("loc_out_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.9"); }
        cell_fall(scalar) { values("0.9"); }
      }
    }
    pin("spare_out") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.9"); }
        cell_fall(scalar) { values("0.9"); }
      }
    }
  }
}
