# Enable paths of the SRAM ports: for each macro port the worst setup slack at
# the slow corner and hold slack at the fast corner into its clock gate's
# enable, or into the macro's enable pin where the port has no gate, and the
# clock arrivals at the gate and at the macro pin from the PHY's clock pin at
# the slow corner, in the mode of the constraints that FLOW_SDC names.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set out $::env(GATE_LAYOUT)
set report_file $::env(GATE_REPORT)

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

proc endpoint_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc clock_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 1 [get_pins $pin]
  }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return "-"
}

set root [clock_arrival $scan_clk_root]
set report [open $report_file w]
puts $report "macro\tport\tendpoint\tsetup_slow_ps\thold_fast_ps\tgate_clock_ps\tmacro_clock_ps"
foreach iterm [sram_clock_iterms] {
  set inst [$iterm getInst]
  set macro [$inst getName]
  set clock_pin [[$iterm getMTerm] getName]
  set enable_pin [dict get {rclk ren_in wclk wen_in} $clock_pin]
  set gate [net_driver [$iterm getNet]]
  if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
    set endpoint "[$gate getName]/ENA"
    set gate_clock [format %.1f [expr {[clock_arrival "[$gate getName]/CLK"] - $root}]]
  } else {
    set endpoint "$macro/$enable_pin"
    set gate_clock "-"
  }
  puts $report [join [list $macro $clock_pin $endpoint [endpoint_slack $endpoint max slow] \
    [endpoint_slack $endpoint min fast] $gate_clock \
    [format %.1f [expr {[clock_arrival "$macro/$clock_pin"] - $root}]]] "\t"]
}
close $report
puts "wrote $report_file"
