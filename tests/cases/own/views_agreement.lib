library (views_agreement) {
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
  voltage_map(VDD, 0.63);
  voltage_map(VSS, 0);

  lu_table_template(check_transition) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10.00000, 20.00000, 50.00000");
    index_2("5.00000, 80.00000");
  }
  lu_table_template(clock_transition) {
    variable_1 : input_net_transition;
    index_1("10.00000, 20.00000, 50.00000");
  }
  lu_table_template(template_1_clock) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10.00000, 20.00000, 50.00000");
    index_2("1.44000, 5.76000");
  }
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("views_agreement") {
    area : 200.0;
    is_macro_cell : true;
    pin("clock") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          values("38.00000, 40.00000, 52.00000");
        }
        cell_fall(clock_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          values("39.00000, 41.00000, 53.00000");
        }
      }
    }
    pin("valid_in") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(check_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("5.00000, 80.00000");
          values("-12.50000, -4.25000", "-13.00000, -4.75000", "-14.00000, -5.50000");
        }
        fall_constraint(check_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("5.00000, 80.00000");
          values("-10.00000, -2.00000", "-10.50000, -2.50000", "-11.50000, -3.25000");
        }
      }
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[3]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
    }
    pin("data_in[2]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
    }
    pin("data_in[1]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
    }
    pin("data_in[0]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clock";
        timing_type : setup_rising;
        rise_constraint(check_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("5.00000, 80.00000");
          values("-12.50000, -4.25000", "-13.00000, -4.75000", "-14.00000, -5.50000");
        }
        fall_constraint(check_transition) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("5.00000, 80.00000");
          values("-10.00000, -2.00000", "-10.50000, -2.50000", "-11.50000, -3.25000");
        }
      }
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
    pin("data_out[3]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : output;
      capacitance : 0.0000;
    }
    pin("data_out[2]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : output;
      capacitance : 0.0000;
    }
    pin("data_out[1]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : output;
      capacitance : 0.0000;
    }
    pin("data_out[0]") {
      related_power_pin : "VDD";
      related_ground_pin : "VSS";
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clock";
        timing_type : rising_edge;
        cell_rise(template_1_clock) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("1.44000, 5.76000");
          values("58.00000, 68.00000", "60.00000, 70.00000", "66.00000, 76.00000");
        }
        rise_transition(template_1_clock) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("1.44000, 5.76000");
          values("8.00000, 20.00000", "8.00000, 20.00000", "8.00000, 20.00000");
        }
        cell_fall(template_1_clock) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("1.44000, 5.76000");
          values("55.00000, 64.00000", "57.00000, 66.00000", "63.00000, 72.00000");
        }
        fall_transition(template_1_clock) {
          index_1("10.00000, 20.00000, 50.00000");
          index_2("1.44000, 5.76000");
          values("8.00000, 20.00000", "8.00000, 20.00000", "8.00000, 20.00000");
        }
      }
    }
    }
  }
}
