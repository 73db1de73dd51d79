library (abacus_rtr_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  type (flit_in) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("abacus_rtr") {
    area : 24.0;
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("flit_out") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("50");
        }
        cell_fall(scalar) {
          values("50");
        }
      }
    }
    pin("noc_ready") {
      direction : output;
      timing() {
        related_pin : "clk_reg";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("40");
        }
        cell_fall(scalar) {
          values("40");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    bus("flit_in") {
      bus_type : flit_in;
      direction : input;
      pin("flit_in[1]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk_reg";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
      pin("flit_in[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20");
          }
          fall_constraint(scalar) {
            values("20");
          }
        }
      }
    }
  }
}
