library (glitch_case) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
  cell (BUFx4_CASE) {
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("10, 12", "11, 13");
        }
        cell_fall (delay_2x2) {
          values ("10, 11.5", "11, 12.5");
        }
      }
    }
  }
  cell (BUFx2_CASE) {
    pin (A) {
      direction : input;
      capacitance : 0.4;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x2) {
          values ("12, 16", "13, 17");
        }
        cell_fall (delay_2x2) {
          values ("12, 15", "13, 16");
        }
      }
    }
  }
  cell (DFF_CASE) {
    pin (CLK) {
      direction : input;
      capacitance : 0.6;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
    }
    pin (RESETN) {
      direction : input;
      capacitance : 0.6;
    }
  }
}
