# Electrical repair and detailed placement, then the placed DEF and netlist

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_db $build/5_stitch.odb
read_slow_libraries
read_constraints
set_layers
check_constraints

# A grade that carries spare cells creates them here, after global placement,
# so that legalization finds them their sites.
if {[info exists spare_cells] && [llength $spare_cells] > 0} {
  source $flow_dir/spares.tcl
}

estimate_parasitics -placement
repair_design
detailed_placement

# Legalizing moves the cells that global placement left over the SRAMs, so
# setup is repaired on legal places. Pins and logic stay as synthesized, which
# keeps the equivalence proof short.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Repairs fold some port buffers into the logic behind them.
buffer_bare_ports
detailed_placement
optimize_mirroring
global_connect
check_supplies
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $build/reports/placed_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/6_detail_place.odb
write_def $build/$design.placed.def
write_verilog $build/$design.placed.v
