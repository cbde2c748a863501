library (views_case) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  5.76000");
  }

  cell ("views_case") {
    area : 10.0
    is_macro_cell : true;
    pin("data_in") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clock";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("30.00000");
        }
        fall_constraint(scalar) {
          values("28.00000");
        }
      }
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-12.50000");
        }
        fall_constraint(scalar) {
          values("-10.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clock";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  5.76000");
          values("60.00000,70.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  5.76000");
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  5.76000");
          values("58.00000,68.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  5.76000");
          values("9.00000,18.00000");
        }
      }
    }
    pin("clock") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("40.00000");
        }
        cell_fall(scalar) {
          values("41.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("44.00000");
        }
        cell_fall(scalar) {
          values("45.00000");
        }
      }
    }
  }
}
