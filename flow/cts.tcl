# Clock trees, then setup and hold repair at the slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

read_db $build/6_detail_place.odb
read_corner_libraries
read_constraints
set_clock_wire_parasitics
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bracketed names
# The sign-off's parasitics do not find a flat name with a bus bit inside it
# (scan_in[0]_buffer), so such port buffers and their nets are renamed.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first . $name] < 0 && [regexp {\]_} $name]} {
    $object rename [string map {[ _ ] _} $name]
  }
}

# scan enable tree
estimate_parasitics -placement
repair_scan_enable_tree

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the flops around them. They go back on the register tree below.
# Where a port's clock gate drives the pin, the gate comes off instead.
set sram_iterms [sram_clock_iterms]
set sram_gates {}
set sram_ungated {}
foreach iterm $sram_iterms {
  set gate [net_driver [$iterm getNet]]
  if {$gate ne {} && [string match ICG* [[$gate getMaster] getName]]} {
    dict set sram_gates [$gate getName] $iterm
    [$gate findITerm CLK] disconnect
  } else {
    lappend sram_ungated $iterm
    $iterm disconnect
  }
}

# sink centroid
set sum_x 0.0
set sum_y 0.0
set count 0
foreach cell [all_registers -clock clk -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
set centre_x [expr {$sum_x / $count / $dbu}]
set centre_y [expr {$sum_y / $count / $dbu}]
puts [format "Clock tree: %d clk registers, centroid at %.1f %.1f um" $count $centre_x $centre_y]

# trunk
# Buffers run from the PHY's clock pin north out of the halo, then along the
# centroid's row to the centroid, where the tree starts. The last buffer
# drives every sink and clock gate that the PHY pin drove.
set phy [$block findInst $phy_instance]
set root_iterm [$phy findITerm [lindex [split $scan_clk_root /] end]]
set root_net [$root_iterm getNet]
set pin_box [$root_iterm getBBox]
set start_x [expr {[$pin_box xMin] / double($dbu)}]
set start_y [expr {[[$phy getBBox] yMax] / double($dbu) + $phy_halo + 0.5}]
set north_run [expr {$centre_y - $start_y}]
set east_run [expr {$centre_x - $start_x}]
set length [expr {$north_run + $east_run}]
set stages [expr {max(2, int(ceil($length / $clock_trunk_spacing)) + 1)}]
set points {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$length * $stage / ($stages - 1)}]
  if {$along <= $north_run} {
    lappend points [list $start_x [expr {$start_y + $along}]]
  } else {
    lappend points [list [expr {$start_x + $along - $north_run}] $centre_y]
  }
}

set tap_net [odb::dbNet_create $block clk_trunk_tap]
foreach iterm [$root_net getITerms] {
  if {$iterm ne $root_iterm} {
    $iterm disconnect
    $iterm connect $tap_net
  }
}
set master [[ord::get_db] findMaster $clock_trunk_buffer]
set input_net $root_net
set stage 0
foreach point $points {
  set buffer [odb::dbInst_create $block $master clk_trunk_$stage]
  lassign $point x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  if {$stage == [llength $points] - 1} {
    set output_net $tap_net
  } else {
    set output_net [odb::dbNet_create $block clk_trunk_net_$stage]
  }
  [$buffer findITerm Y] connect $output_net
  set input_net $output_net
  incr stage
}
global_connect
detailed_placement
puts [format "Clock tree: trunk of %d %s over %.1f um" $stages $clock_trunk_buffer $length]

# trees
# The tree builder stops at the PHY, whose ref_clk pin is only a sink of the
# port's net. For the build alone, clk starts at the PHY's clock pin, so that
# the trees behind the clock gates are balanced against the rest. The
# constraints are read again afterwards.
set_dont_touch [get_cells clk_trunk_*]
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins $scan_clk_root]
set_cts_config -buf_list $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters

# SRAM clock pins on the register tree
# Leaf nets are found by walking buffers down from the tap, never through a
# clock gate, so a macro never sits behind an enable.
set leaves {}
set pending [list $tap_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set has_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    } else {
      set has_sinks 1
    }
  }
  if {$has_sinks && $net ne $tap_net} {
    lappend leaves $net
  }
}
puts "Clock tree: [llength $leaves] ungated leaf nets"

# A port's clock gate sits at its macro's clock pins, sized up to drive the
# pin, and is clocked from the leaf net whose driver is nearest (level with
# that leaf's flops), or from the net above it, which brings the macro pin
# a leaf buffer earlier and the gate's enable check as much earlier.
dict for {name iterm} $sram_gates {
  set gate_master [[ord::get_db] findMaster $sram_gate_cell]
  set gate [$block findInst $name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net $leaves {
    set box [[net_driver $net] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$sram_gate_feed eq "parent"} {
    set best [[[net_driver $best] findITerm A] getNet]
  }
  $gate swapMaster $gate_master
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $best
  [$iterm getNet] setSigType CLOCK
  puts [format "Clock tree: %s on %s, %.1f um from its driver" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# The two clock pins of a macro load as much as a hundred flops, so each
# macro gets a buffer of its own, fed from the net above the leaf whose driver
# is nearest, which puts its pins level with that leaf's flops.
set macros {}
foreach iterm $sram_ungated {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
dict for {name iterms} $macros {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach net $leaves {
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clk_sram_$index]
  incr index
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "Clock tree: %s on %s behind %s, %.1f um from the leaf" $name [$buffer getName] [$parent getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it
# stands, without the clock of the build.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_constraints
set_clock_wire_parasitics
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew
file mkdir $build/reports
report_clock_tree_figures $build/reports/cts_clock.txt

# timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree_figures $build/reports/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build/reports/cts_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/7_cts.odb
