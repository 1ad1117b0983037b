library (hwd_regfile_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  lu_table_template (slew_only) {
    variable_1 : input_net_transition;
    index_1 ("0,40,160");
  }
  cell (hwd_regfile) {
    area : 200;
    interface_timing : true;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (slew_only) {
          values ("150,160,190");
        }
        cell_fall (slew_only) {
          values ("150,160,190");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (slew_only) {
          values ("300,310,340");
        }
        cell_fall (slew_only) {
          values ("300,310,340");
        }
      }
    }
    pin (ex_a) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("100");
        }
        cell_fall (scalar) {
          values ("100");
        }
        rise_transition (scalar) {
          values ("20");
        }
        fall_transition (scalar) {
          values ("20");
        }
      }
    }
    pin (wb_b) {
      direction : input;
      capacitance : 0.5;
    }
    pin (seq_c) {
      direction : input;
      capacitance : 0.5;
    }
  }
}
