library (regfile_8x4) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.200");
    index_2 ("0.005, 0.400");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.010, 0.200");
    index_2 ("0.010, 0.200");
  }
  /* read port { timing } */
  cell (regfile_8x4) {
    pin (rclk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin (raddr) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "rclk";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("0.040, 0.050", "0.060, 0.070");
        }
        fall_constraint (check_2x2) {
          values ("0.040, 0.050", "0.060, 0.070");
        }
      }
    }
    pin (rdata) {
      direction : output;
      timing () {
        related_pin : "rclk";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          index_1 ("0.010, 0.200");
          index_2 ("0.005, 0.400");
          values ( \
            "0.210, 0.250", \
            "0.230, 0.270" \
          );
        }
        cell_fall (delay_2x2) {
          values ("0.200, 0.240", "0.220, 0.260");
        }
        rise_transition (delay_2x2) {
          values ("0.010, 0.150", "0.012, 0.160");
        }
        fall_transition (delay_2x2) {
          values ("0.010, 0.140", "0.012, 0.150");
        }
      }
    }
  }
}
