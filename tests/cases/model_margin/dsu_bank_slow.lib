/* A toy model for the margin tests: the data pin lumps a 15 fF wire of 2.5 kOhm into its capacitance. */
library (dsu_bank) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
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

  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,40,160");
  }
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    index_1("0,40,160");
  }
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10,40");
  }

  cell ("dsu_bank") {
    area : 20;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew) {
          values("0,0,0");
        }
        cell_fall(slew) {
          values("0,0,0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("0,0,0");
        }
        cell_fall(slew) {
          values("0,0,0");
        }
      }
    }
    pin("data") {
      direction : input;
      capacitance : 15.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("25,25,25");
        }
        fall_constraint(constraint) {
          values("25,25,25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("16,16,16");
        }
        fall_constraint(constraint) {
          values("16,16,16");
        }
      }
    }
    pin("result") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(load) {
          values("59,59,59");
        }
        cell_fall(load) {
          values("59,59,59");
        }
        rise_transition(load) {
          values("10,10,10");
        }
        fall_transition(load) {
          values("10,10,10");
        }
      }
    }
  }
}
