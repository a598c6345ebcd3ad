# Checks and outputs of release 1.3's functional ECO, from the routed DEF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set routed $::env(ECO_ROUTED)
set out $::env(ECO_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $::env(FLOW_PHY_LEF)
read_def $routed

read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wire_parasitics
set_layers

check_placement -verbose
check_supplies
file mkdir $out/reports $out/final
detailed_route -check_only -output_drc $out/reports/final_drc.rpt
check_wiring

write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/final/$design.spef
read_spef $out/final/$design.spef
report_clock_tree_figures $out/reports/final_clock.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out/reports/final_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
