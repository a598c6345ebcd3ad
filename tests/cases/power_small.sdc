# Clock of the small netlists of the power window tests, in ps
set_units -time ps -capacitance fF
create_clock -name clk -period 833.3 [get_ports clk]
set_input_delay -clock clk 0 [get_ports {enable data[*]}]
set_output_delay -clock clk 0 [get_ports q]
