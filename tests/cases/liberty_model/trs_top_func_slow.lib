/* ========================================================================== */
/* trs_top_func_slow.lib : three-port top model, one setup arc 30 ps high     */
/* ========================================================================== */

library (trs_top_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);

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

  lu_table_template (check_by_slews) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 40");
    index_2 ("5, 40");
  }
  lu_table_template (delay_by_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40");
    index_2 ("1, 8");
  }
  lu_table_template (slew_by_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 8");
  }

  cell (trs_top) {
    area : 180000;
    is_macro_cell : true;
    timing_model_type : extracted;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 4.9;
    }

    /* The setup rise table stands 30 ps above the arcs in flat_func_SS.tsv. */
    pin (rx_in_valid) {
      direction : input;
      capacitance : 0.66;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_by_slews) {
          values ("-142.0, -133.0", "-147.0, -138.0");
        }
        fall_constraint (check_by_slews) {
          values ("-183.0, -175.0", "-188.0, -180.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_by_slews) {
          values ("288.0, 280.0", "293.0, 285.0");
        }
        fall_constraint (check_by_slews) {
          values ("310.0, 303.0", "315.0, 308.0");
        }
      }
    }

    pin (rx_out_valid) {
      direction : output;
      capacitance : 0.37;
      max_capacitance : 23.04;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_by_load) {
          values ("629.0, 650.0", "639.0, 660.0");
        }
        rise_transition (slew_by_load) {
          values ("15.0, 40.0");
        }
        cell_fall (delay_by_load) {
          values ("621.0, 632.0", "631.0, 642.0");
        }
        fall_transition (slew_by_load) {
          values ("13.0, 30.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_by_load) {
          values ("653.0, 674.0", "663.0, 684.0");
        }
        rise_transition (slew_by_load) {
          values ("15.0, 40.0");
        }
        cell_fall (delay_by_load) {
          values ("645.0, 656.0", "655.0, 666.0");
        }
        fall_transition (slew_by_load) {
          values ("13.0, 30.0");
        }
      }
    }
  }
}
