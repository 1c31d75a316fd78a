library (blk2_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  cell ("blk") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("data_in") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("60");
        }
        fall_constraint (scalar) {
          values ("60");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : 