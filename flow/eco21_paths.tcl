# Paths through the nets that release 2.1's ECO routed anew: the worst setup
# slack at the slow corner and hold slack at the fast corner of each, in the
# functional mode, on the ECO's layout or on release 2.0's before it.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set out $::env(ECO_OUT)
set nets_file $::env(ECO_NETS)
set report_file $::env(ECO_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $::env(FLOW_PHY_LEF)
read_def $out/final/$design.def

read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wire_parasitics
read_spef $out/final/$design.spef

proc worst_slack {net kind corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1e12 / 1e12}]]
}

set handle [open $nets_file]
set nets [split [string trim [read $handle]] "\n"]
close $handle

set report [open $report_file w]
puts $report "net\tpins\tsetup_slow_ps\thold_fast_ps"
foreach net $nets {
  if {[get_nets -quiet $net] eq ""} {
    puts $report "$net\t0\t-\t-"
    continue
  }
  set pins [llength [get_pins -quiet -of_objects [get_nets $net]]]
  puts $report "$net\t$pins\t[worst_slack $net max slow]\t[worst_slack $net min fast]"
}
close $report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
