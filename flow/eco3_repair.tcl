# Repair of the functional ECO's logic: sizes, buffers and hold delays on the
# new and changed nets alone. Every cell of release 1.2 keeps its place and
# size, and every other net keeps its wiring. Synthesis leaves the buffering
# of wide nets to layout, so the copied cones need this before routing.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set placed $::env(ECO_PLACED)
set changes $::env(ECO_CHANGES)
set out $::env(ECO_OUT)

read_db $placed
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wire_parasitics
set_layers
set block [ord::get_db_block]

# the plan's cells and the nets that it rewires
set planned [dict create]
set handle [open $changes]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "add"} {
    dict set planned [lindex $fields 1] 1
  }
}
close $handle
set open_nets [dict create]
set handle [open $out/route_nets.txt]
while {[gets $handle name] >= 0} {
  dict set open_nets $name 1
}
close $handle

# Release 1.2's cells are held in size and place, and its other nets in their wiring.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $planned [string map {\\[ [ \\] ]} [$inst getName]]]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# The new scan links are timed with scan shift on, where the flops take SI.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_case_analysis 1 [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# what the repair added, for the plan's counts and the route
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "ECO 3 repair: [llength $repair_cells] cells added"

foreach {inst status} $held {
  $inst setPlacementStatus $status
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set fillers {}
foreach vt $platform_vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

set handle [open $out/route_nets.txt w]
foreach name [lsort [dict keys $open_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $handle $name
  }
}
close $handle
set handle [open $out/repair_cells.txt w]
puts $handle [join [lsort $repair_cells] "\n"]
close $handle

# The plan's cells that the repair took out, such as a synthesis buffer it found needless
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [string map {\\[ [ \\] ]} [$inst getName]] 1
}
set handle [open $out/repair_removed.txt w]
foreach name [lsort [dict keys $planned]] {
  if {![dict exists $after $name]} {
    puts $handle $name
  }
}
close $handle

write_db $out/eco3_repaired.odb
write_def $out/eco3_repaired.def
