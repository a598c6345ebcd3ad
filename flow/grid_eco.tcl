# Metal-only ECO of the supply grid on the routed database, to the plan of
# scripts/grid_eco.py: the M8 gap straps give way to M8 lines on the rails,
# joined to the M9 straps by V8 arrays. Nothing below M8 and nothing on M9 changes.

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
set dbu [$block getDbUnitsPerMicron]

# read the plan
set gap_straps_planned 0
set unvias [dict create]
set additions {}
set handle [open $changes]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    gap_straps { set gap_straps_planned [lindex $line 1] }
    unvia { dict set unvias [lrange $line 1 end] 1 }
    wire - via { lappend additions $line }
    default { error "cannot read this line of $changes: $line" }
  }
}
close $handle

# remove the gap straps and the V8 vias that the plan names
set gap_width [expr {round($rail_gap_strap_width * $dbu)}]
set removed_straps 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set key [list $name [$via getName] {*}[$box getViaXY]]
          if {[dict exists $unvias $key]} {
            odb::dbSBox_destroy $box
            dict unset unvias $key
            incr removed_vias
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "STRIPE"
                && min([$box getDX], [$box getDY]) == $gap_width} {
        odb::dbSBox_destroy $box
        incr removed_straps
      }
    }
  }
}
if {$removed_straps != $gap_straps_planned} {
  error "removed $removed_straps M8 gap straps where the plan counts $gap_straps_planned"
}
if {[dict size $unvias] > 0} {
  error "[dict size $unvias] V8 vias of the plan are not in the database, such as [lindex [dict keys $unvias] 0]"
}
puts "Grid ECO: removed $removed_straps M8 gap straps and $removed_vias V8 vias"

# add
set new_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
  VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set added [dict create wire 0 via 0]
foreach line $additions {
  set wire [dict get $new_wires [lindex $line 1]]
  if {[lindex $line 0] eq "wire"} {
    lassign $line kind net layer x0 y0 x1 y1
    odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  } else {
    lassign $line kind net name x y
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "the database has no via $name"
    }
    odb::dbSBox_create $wire $via $x $y STRIPE
  }
  dict incr added [lindex $line 0]
}
puts "Grid ECO: added [dict get $added wire] M8 lines and [dict get $added via] V8 arrays"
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
