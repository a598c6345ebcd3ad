# Route of release 1.3's new and changed nets on the scratch DEF of
# scripts/eco_route.py, where every other net is a special net whose wiring
# the router cannot move. Only the nets left in NETS get wires.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set scratch $::env(ECO_SCRATCH)
set out $::env(ECO_OUT)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $::env(FLOW_PHY_LEF)
read_def $scratch

# The router must leave every special net as it was read. A sum over all
# their boxes, taken before and after, shows any that it moved.
proc special_wiring_sum {} {
  set boxes 0
  set sum 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        set sum [expr {($sum + (([$box xMin] * 1000003 + [$box yMin]) * 1000003 + [$box xMax]) * 1000003
                        + [$box yMax] + [$box isVia]) % 2305843009213693951}]
      }
    }
  }
  return [list $boxes $sum]
}
set held_before [special_wiring_sum]

set_layers
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

file mkdir $out/reports
global_route -congestion_report_file $out/reports/eco3_congestion.rpt -verbose

# Four threads, not the routing stage's eight, because the machine is shared.
# The count stays pinned so that a rerun gives the same wires.
set_thread_count 4
set drc_report $out/reports/eco3_route_drc.rpt
set blockages [block_sram_pin_edges]
detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1
remove_blockages $blockages

write_def $out/routed.def

set held_after [special_wiring_sum]
puts "ECO route: [lindex $held_before 0] special boxes before the route, [lindex $held_after 0] after"
if {$held_after ne $held_before} {
  error "the router changed the held special wiring"
}

# A violation left by the router stops the stage, after the DEF is written
# for a look at it.
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "ECO route: $violations violations in $drc_report"
if {$violations > 0} {
  error "the ECO route left $violations violations"
}
