/* A clock gate whose falling CLK to GCLK arc carries its scan condition in another form */
library (gate_arcs_other_condition) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "ENA + SE";
        cell_fall (scalar) {
          values ("20.0");
        }
        fall_transition (scalar) {
          values ("15.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("20.0");
        }
        fall_transition (scalar) {
          values ("15.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("22.0");
        }
        rise_transition (scalar) {
          values ("17.0");
        }
      }
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
      capacitance : 0.6;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
      capacitance : 0.5;
    }
  }
}
