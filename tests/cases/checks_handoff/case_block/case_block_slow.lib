/* ============================================================================
   case_block_slow.lib    timing view with a stray pin and no latency
   ============================================================================ */

library (case_block_slow) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  voltage_unit            : "1v";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1,fF);
  nom_process             : 1.0;
  nom_temperature         : 100.0;
  nom_voltage             : 0.63;

  /* Output q is not in the abstract, and clk has no clock tree path. */
  cell (case_block) {
    pin (clk) {
      direction   : input;
      clock       : true;
      capacitance : 1.0;
    }
    pin (a) {
      direction   : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40.0"); }
        fall_constraint (scalar) { values ("40.0"); }
      }
    }
    pin (b) {
      direction   : input;
      capacitance : 1.0;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar)       { values ("60.0"); }
        cell_fall (scalar)       { values ("60.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    pin (z) {
      direction : output;
      timing () {
        related_pin : "b";
        cell_rise (scalar)       { values ("30.0"); }
        cell_fall (scalar)       { values ("30.0"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
    pin (q) {
      direction : output;
    }
    pin (VDD) {
      direction   : input;
      capacitance : 0.0;
    }
    pin (VSS) {
      direction   : input;
      capacitance : 0.0;
    }
  }
}
