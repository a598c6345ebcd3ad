/* Clock pins of a small two-port register file, with the kit's missing semicolons after values */
library(small_regfile) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    power_lut_template(clock_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
cell(small_regfile) {
    area : 10.0;
    pin(rclk) {
        direction : input;
        capacitance : 0.025;
        clock : true;
        internal_power(){
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("0.5, 0.5")
            }
        }
    }
    pin(wclk) {
        direction : input;
        capacitance : 0.025;
        clock : true;
        internal_power(){
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("2.0, 2.0")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.0, 1.0")
            }
        }
    }
    pin(ren_in) {
        direction : input;
        capacitance : 0.001;
    }
}
}
