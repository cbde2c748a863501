/* Hand-written view of a stand-in gme_tile with a clock pin alone, for the
   project's check of the tile pins' clock spread (make targets-top-bad). */
library (tile_pins_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (gme_tile) {
    area : 116.64;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
  }
}
