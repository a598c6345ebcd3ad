# Second metal-only ECO of the supply grid on release 1.1's routed database, to
# the plan of scripts/grid_eco2.py: keep-outs around the PHY's own supply sites
# and M9 bridges through our own sites. Only M8, V8 and M9 change.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set start $::env(ECO_START)
set changes $::env(ECO_CHANGES)
set out $::env(ECO_OUT)

read_db $start
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# read the plan: wires and vias to take out by their exact shape or origin, wires to add
set unwires [dict create]
set unvias [dict create]
set additions {}
set handle [open $changes]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    unwire { dict set unwires [lrange $line 1 end] 1 }
    unvia { dict set unvias [lrange $line 1 end] 1 }
    wire { lappend additions [lrange $line 1 end] }
    default { error "cannot read this line of $changes: $line" }
  }
}
close $handle
set planned_wires [dict size $unwires]
set planned_vias [dict size $unvias]

set removed_wires 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set key [list $name [$via getName] {*}[$box getViaXY]]
        if {[dict exists $unvias $key]} {
          odb::dbSBox_destroy $box
          dict unset unvias $key
          incr removed_vias
        }
      } else {
        set key [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $unwires $key]} {
          odb::dbSBox_destroy $box
          dict unset unwires $key
          incr removed_wires
        }
      }
    }
  }
}
if {[dict size $unwires] > 0 || [dict size $unvias] > 0} {
  error "the database lacks [dict size $unwires] wires and [dict size $unvias] vias of the plan,\
    such as [lindex [dict keys $unwires] 0] [lindex [dict keys $unvias] 0]"
}
puts "Grid ECO 2: removed $removed_wires of $planned_wires wires and $removed_vias of $planned_vias vias"

set new_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
  VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
foreach line $additions {
  lassign $line net layer x0 y0 x1 y1
  if {$layer ni {M8 M9}} {
    error "the plan adds a wire on $layer, which this ECO leaves alone"
  }
  odb::dbSBox_create [dict get $new_wires $net] [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}
puts "Grid ECO 2: added [llength $additions] wires"

# The supply pins on M9 lie on the straps, whole. Where a strap is now cut,
# its pin follows the pieces, so that no pin shape is left without metal.
set m9 [$tech findLayer M9]
set rebuilt 0
foreach name {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] ne $m9} {
          lappend boxes $shape
          continue
        }
        lassign $shape layer x0 y0 x1 y1
        set pieces {}
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          set ix0 [expr {max($x0, $sx0)}]; set iy0 [expr {max($y0, $sy0)}]
          set ix1 [expr {min($x1, $sx1)}]; set iy1 [expr {min($y1, $sy1)}]
          if {$ix0 < $ix1 && $iy0 < $iy1} {
            lappend pieces [list $layer $ix0 $iy0 $ix1 $iy1]
          }
        }
        if {[llength $pieces] != 1 || [lrange [lindex $pieces 0] 1 end] ne [lrange $shape 1 end]} {
          set changed 1
        }
        lappend boxes {*}$pieces
      }
      if {!$changed} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $boxes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
      incr rebuilt
    }
  }
}
puts "Grid ECO 2: $rebuilt supply pins follow their cut M9 straps"
check_supplies

# checks and outputs, as in the finish stage
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wire_parasitics
set_layers

file mkdir $out/reports $out/final
detailed_route -check_only -output_drc $out/reports/final_drc.rpt
check_wiring

write_db $out/final/$design.odb
write_def $out/final/$design.def
write_verilog $out/final/$design.v

# M8 lies above the signal wires on M7, so the parasitics are extracted again.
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
