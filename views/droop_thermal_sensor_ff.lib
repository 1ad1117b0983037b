/* ============================================================================
   droop_thermal_sensor_ff.lib  Sensor timing view at FF, 0.77 V, 0 C
   ============================================================================ */

library (droop_thermal_sensor_ff) {

  /* units and conditions of the ASAP7 standard-cell libraries */
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  voltage_unit                   : "1V";
  current_unit                   : "1mA";
  leakage_power_unit             : "1pW";
  pulling_resistance_unit        : "1kohm";
  capacitive_load_unit (1, ff);
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  nom_process                    : 1;
  nom_temperature                : 0;
  nom_voltage                    : 0.77;
  default_max_transition         : 320;
  default_fanout_load            : 1;
  default_cell_leakage_power     : 0;
  input_threshold_pct_rise       : 50;
  input_threshold_pct_fall       : 50;
  output_threshold_pct_rise      : 50;
  output_threshold_pct_fall      : 50;
  slew_lower_threshold_pct_rise  : 10;
  slew_lower_threshold_pct_fall  : 10;
  slew_upper_threshold_pct_rise  : 90;
  slew_upper_threshold_pct_fall  : 90;
  slew_derate_from_library       : 1;

  operating_conditions (PVT_0P77V_0C) {
    process     : 1;
    temperature : 0;
    voltage     : 0.77;
  }
  default_operating_conditions   : PVT_0P77V_0C;

  /* output slew of a four-fold buffer at 20 ps input slew */
  lu_table_template (output_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }

  type (bus_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }

  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from  : 7;
    bit_to    : 0;
    downto    : true;
  }

  cell (droop_thermal_sensor) {
    area               : 120;
    is_macro_cell      : true;
    dont_touch         : true;
    dont_use           : true;
    interface_timing   : true;

    /* the 0.4 mW of the data sheet is bias current, drawn at every corner */
    cell_leakage_power : 400000000;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }

    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    /* ======================================================================
       Reference clock
       ====================================================================== */

    pin (ref_clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.51;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    /* ======================================================================
       Trim and enable, 120 ps setup and 40 ps hold
       ====================================================================== */

    pin (enable) {
      direction          : input;
      capacitance        : 0.51;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin      : "ref_clk";
        timing_type      : setup_rising;
        rise_constraint (scalar) {
          values ("120");
        }
        fall_constraint (scalar) {
          values ("120");
        }
      }
      timing () {
        related_pin      : "ref_clk";
        timing_type      : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }

    bus (trim) {
      bus_type           : bus_4;
      direction          : input;
      capacitance        : 0.51;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin      : "ref_clk";
        timing_type      : setup_rising;
        rise_constraint (scalar) {
          values ("120");
        }
        fall_constraint (scalar) {
          values ("120");
        }
      }
      timing () {
        related_pin      : "ref_clk";
        timing_type      : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }

    /* ======================================================================
       Temperature reading, 250 ps after the rising edge
       ====================================================================== */

    bus (temp_code) {
      bus_type           : bus_8;
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin      : "ref_clk";
        timing_type      : rising_edge;
        timing_sense     : non_unate;
        cell_rise (scalar) {
          values ("250");
        }
        cell_fall (scalar) {
          values ("250");
        }
        rise_transition (output_slew_template) {
          values ("9.85, 14.10, 22.48, 39.57, 74.45, 145.09, 287.12");
        }
        fall_transition (output_slew_template) {
          values ("9.38, 12.96, 19.92, 33.82, 62.15, 119.79, 236.12");
        }
      }
    }

    pin (temp_valid) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin      : "ref_clk";
        timing_type      : rising_edge;
        timing_sense     : non_unate;
        cell_rise (scalar) {
          values ("250");
        }
        cell_fall (scalar) {
          values ("250");
        }
        rise_transition (output_slew_template) {
          values ("9.85, 14.10, 22.48, 39.57, 74.45, 145.09, 287.12");
        }
        fall_transition (output_slew_template) {
          values ("9.38, 12.96, 19.92, 33.82, 62.15, 119.79, 236.12");
        }
      }
    }

    /* ======================================================================
       Droop alert, asynchronous and without a timing arc
       ====================================================================== */

    pin (droop_alert) {
      direction          : output;
      max_capacitance    : 46.08;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }
  }
}
