/* Views read-back case: timing view of the block, pins only */
library (mythen_gdc_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  default_max_transition : 320;

  cell (mythen_gdc) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 1;
    }
    pin (scan_in) {
      direction : input;
      capacitance : 1;
    }
    pin (d) {
      direction : input;
      capacitance : 1;
    }
    pin (scan_out) {
      direction : output;
    }
    pin (q) {
      direction : output;
    }
  }
}
