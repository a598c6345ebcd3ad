/* A small integrated clock gate with conditional clock energy */
library (small_gates) {
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1,ff);
  power_lut_template (output_energy) {
    variable_1 : input_transition_time;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 30");
    index_2 ("10, 40");
  }
  cell (SMALL_ICG) {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    leakage_power () {
      value : 10;
      when : "(CLK * ENA)";
    }
    leakage_power () {
      value : 30;
      when : "(!CLK * !ENA)";
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
        rise_power (scalar) {
          values ("0");
        }
        fall_power (output_energy) {
          index_1 ("10, 30");
          index_2 ("10, 40");
          values ("0.3, 0.6", "0.5, 0.8");
        }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(!ENA * !SE)";
        fall_power (scalar) {
          values ("9.0");
        }
      }
    }
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
      capacitance : 2.0;
      internal_power () {
        when : "(ENA * !GCLK) + (!ENA * SE * !GCLK)";
        rise_power (scalar) {
          values ("0.1");
        }
        fall_power (scalar) {
          values ("0.5");
        }
      }
      internal_power () {
        when : "(!ENA * !SE * !GCLK)";
        rise_power (scalar) {
          values ("0.1");
        }
        fall_power (scalar) {
          values ("0.1");
        }
      }
    }
    pin (ENA) {
      direction : input;
      capacitance : 0.5;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      capacitance : 0.5;
      clock_gate_test_pin : true;
    }
  }
}
