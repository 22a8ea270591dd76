/* ========================================================================== */
/* trs_top_shift_slow.lib : three-port shift model with functional outputs    */
/* ========================================================================== */

library (trs_top_shift_slow) {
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

    /* Setup and hold as in flat_shift_SS.tsv, flat over slew. */
    pin (rx_in_valid) {
      direction : input;
      capacitance : 0.66;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_by_slews) {
          values ("-228.0, -228.0", "-228.0, -228.0");
        }
        fall_constraint (check_by_slews) {
          values ("-228.1, -228.1", "-228.1, -228.1");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_by_slews) {
          values ("352.1, 352.1", "352.1, 352.1");
        }
        fall_constraint (check_by_slews) {
          values ("371.8, 371.8", "371.8, 371.8");
        }
      }
    }

    /* The functional model's clock-to-output arcs. In shift the trigger
       output is held by test mode, and flat timing has no arc there. */
    pin (trig_out) {
      direction : output;
      capacitance : 0.12;
      max_capacitance : 23.04;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_by_load) {
          values ("612.0, 622.0", "617.0, 627.0");
        }
        rise_transition (slew_by_load) {
          values ("15.0, 40.0");
        }
        cell_fall (delay_by_load) {
          values ("608.0, 617.0", "613.0, 622.0");
        }
        fall_transition (slew_by_load) {
          values ("13.0, 30.0");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_by_load) {
          values ("707.0, 718.0", "712.0, 723.0");
        }
        rise_transition (slew_by_load) {
          values ("15.0, 40.0");
        }
        cell_fall (delay_by_load) {
          values ("702.0, 712.0", "707.0, 717.0");
        }
        fall_transition (slew_by_load) {
          values ("13.0, 30.0");
        }
      }
    }
  }
}
