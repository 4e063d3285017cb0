/* bad_block at FF: a partition view whose clock tree path is much shorter than at SS */
library (bad_block_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  lu_table_template(clock_slew) {
    variable_1 : input_net_transition;
    index_1("0,10,100");
  }

  cell (bad_block) {
    area : 100;
    is_macro_cell : true;
    interface_timing : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 2;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_slew) {
          values("40,45,90");
        }
        cell_fall(clock_slew) {
          values("40,45,90");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_slew) {
          values("45,50,100");
        }
        cell_fall(clock_slew) {
          values("45,50,100");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1;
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
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10");
        }
        fall_constraint(scalar) {
          values("10");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(scalar) {
          values("150");
        }
        cell_fall(scalar) {
          values("150");
        }
        rise_transition(scalar) {
          values("20");
        }
        fall_transition(scalar) {
          values("20");
        }
      }
    }
  }
}
