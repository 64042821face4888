library (cells_typ) {
  revision : "$Revision: 1.1 $";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1pW";
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.2");
    index_2 ("0.001, 0.05");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.02, 0.2");
    index_2 ("0.02, 0.2");
  }
  cell (lc_inv_1) {
    area : 5.0;
    cell_leakage_power : 100.0;
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      output_noise_model (ccs_2x2) {
        values ("0.1, 0.2", "0.3, 0.4");
      }
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.021, 0.206", \
                  "0.041, 0.227");
        }
        cell_fall (delay_2x2) {
          values ("0.015, 0.150", "0.030, 0.170");
        }
        rise_transition (delay_2x2) {
          values ("0.010, 0.300", "0.030, 0.310");
        }
        fall_transition (delay_2x2) {
          values ("0.008, 0.250", "0.025, 0.260");
        }
      }
    }
  }
  cell (lc_nand2_1) {
    area : 7.5;
    cell_leakage_power : 155.0;
    pin (A) {
      direction : input;
      capacitance : 0.003;
    }
    pin (B) {
      direction : input;
      capacitance : 0.003;
    }
    pin (Y) {
      direction : output;
      function : "!(A*B)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.025, 0.250", "0.045, 0.270");
        }
        cell_fall (delay_2x2) {
          values ("0.020, 0.180", "0.040, 0.200");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("0.027, 0.255", "0.047, 0.275");
        }
        cell_fall (delay_2x2) {
          values ("0.022, 0.185", "0.042, 0.205");
        }
      }
    }
  }
  cell (lc_dff_1) {
    area : 25.0;
    cell_leakage_power : 400.0;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (D) {
      direction : input;
      capacitance : 0.0015;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("0.055, 0.085", "0.045, 0.075");
        }
        fall_constraint (constraint_2x2) {
          values ("0.060, 0.090", "0.050, 0.080");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("-0.020, -0.010", "0.000, 0.010");
        }
        fall_constraint (constraint_2x2) {
          values ("-0.025, -0.015", "-0.005, 0.005");
        }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("0.120, 0.300", "0.140, 0.320");
        }
        cell_fall (delay_2x2) {
          values ("0.110, 0.260", "0.130, 0.280");
        }
      }
    }
  }
}
