library (gates) {
  delay_model : table_lookup;
  time_unit : "1ns";
  lu_table_template (delay_1x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010");
    index_2 ("0.005, 0.400");
  }
  cell (BUFx1) {
    pin (A) {
      direction : input;
      capacitance : 0.001;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        cell_rise (delay_1x2) {
          values ("0.015, 0.090");
        }
        cell_fall (delay_1x2) {
          values ("0.014, 0.085");
        }
      }
    }
  }
}
