# Port drivers, loads and budgets, used by both modes

# The block's timing model is written with ideal inputs (::ideal_input_drive),
# since the level that instantiates it brings its own drivers.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set hclk_ports [at_mean_arrival hclk]

# host write, host read and persist status (east edge)
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$clk_ports -max 445 $host_inputs
set_input_delay {*}$clk_ports -min 0 $host_inputs
set_output_delay {*}$clk_ports -max 445 $host_outputs
set_output_delay {*}$clk_ports -min 0 $host_outputs

# metadata scheduler (north edge)
set md_inputs [get_ports md_* -filter "direction == input"]
set md_outputs [get_ports md_* -filter "direction == output"]
set_input_delay {*}$clk_ports -max 400 $md_inputs
set_input_delay {*}$clk_ports -min 0 $md_inputs
set_output_delay {*}$clk_ports -max 400 $md_outputs
set_output_delay {*}$clk_ports -min 0 $md_outputs

# AHB-Lite (north edge)
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$hclk_ports -max 1250 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 1250 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0 $ahb_outputs

# The read data mux also reads the error log's held snapshots, which are clk registers that the
# request and acknowledge handshake keeps still while hclk reads them. Such a path gets the
# port's own share of an hclk period, as if it started at an hclk register.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to $ahb_outputs

# resets
# rst_n and hresetn are asynchronous to both clocks and enter only through reset_sync, whose
# first flop may go metastable. The zero input delay only gives the timer a start: the bound is
# one period of the domain that the pin resets, and hold has no meaning for an asynchronous edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
