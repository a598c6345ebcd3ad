# Power grid: M1/M2 rails, M8 and M9 straps, stacks to the rails, SRAM bars and PHY strips

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

read_db $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $power_layers low_straps top_straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top strap pattern from the SRAM pairs. Each net has five straps over one pair
# and its channel, so a channel holds a VDD and a VSS strap around its middle
# and one more of each near its ends, and every SRAM is crossed by two of each.
set channel_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master || [$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set facing {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getName] eq $sram_master && [$other getOrient] eq "R0"
        && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && ($facing eq {} || [$other_box xMin] < $facing)} {
      set facing [$other_box xMin]
    }
  }
  if {$facing eq {}} {
    error "SRAM [$inst getName] faces no other SRAM across a channel"
  }
  lappend channel_centres [list [$box yMin] [expr {([$box xMax] + $facing) / 2}]]
}
set south_row [lindex [lsort -integer -index 0 $channel_centres] 0 0]
set channel_centres [lsort -integer [lmap entry $channel_centres {
  expr {[lindex $entry 0] == $south_row ? [lindex $entry 1] : [continue]}
}]]
set period [expr {([lindex $channel_centres end] - [lindex $channel_centres 0]) / ([llength $channel_centres] - 1)}]
set top_pitch_units [expr {round(double($period) / $straps_per_pair / 2) * 2}]
set top_pitch [expr {double($top_pitch_units) / $dbu}]
set top_offset [expr {double(([lindex $channel_centres 0] - $top_pitch_units / 4) % $top_pitch_units) / $dbu}]
puts [format "Power grid: %s straps %.3f um wide every %.3f um from %.3f um, VDD first" \
  $top_straps $strap_width $top_pitch $top_offset]

# Lower straps lie between the rails, one in every gap, VDD and VSS in turn.
# A strap on a rail would stop the stacks of that rail, since the grid builder
# drops any stack that passes through a strap, whatever its net.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
puts [format "Power grid: %s straps %.3f um wide between the rails, every %.3f um" \
  $low_straps $rail_gap_strap_width [expr {2 * $row_height}]]

define_pdn_grid -name core -voltage_domains CORE -pins $top_straps
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $low_straps -width $rail_gap_strap_width -pitch [expr {2 * $row_height}] \
  -spacing [expr {$row_height - $rail_gap_strap_width}] -offset [expr {$row_height / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer $top_straps -width $strap_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 2 - $strap_width}] -offset $top_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $top_straps] -max_rows 1 -max_columns $rail_stack_columns -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers $power_layers -cut_pitch $strap_cut_pitch

# SRAM bars
# The supply pins are M4 bars across the macro, VDD and VSS in turn. The macro's
# own lower straps lie in the gaps between them, because the core's straps,
# laid out for the rails, would cross the bars' stacks. The core's lower straps
# stop at each macro, since its stacks pass through that layer.
set sram_bars {}
foreach net {VDD VSS} {
  foreach mpin [[[[ord::get_db] findMaster $sram_master] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend sram_bars [list [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
}
set sram_bars [lsort -integer -index 0 $sram_bars]
lassign [lindex $sram_bars 0] first_low first_high sram_pin_layer
lassign [lindex $sram_bars 1] second_low
set sram_bar_pitch [expr {double($second_low - $first_low) / $dbu}]
set sram_gap_offset [expr {double($first_high + $second_low) / 2 / $dbu - double($first_low) / $dbu}]
puts [format "Power grid: SRAM %s straps %.3f um wide between the %s bars, every %.3f um" \
  $low_straps $sram_gap_strap_width $sram_pin_layer [expr {2 * $sram_bar_pitch}]]

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer $low_straps -width $sram_gap_strap_width -pitch [expr {2 * $sram_bar_pitch}] \
  -spacing [expr {$sram_bar_pitch - $sram_gap_strap_width}] -offset $sram_gap_offset -starts_with POWER
add_pdn_connect -grid sram -layers [list $sram_pin_layer $top_straps] -max_rows 1 -max_columns $sram_stack_columns \
  -cut_pitch $stack_cut_pitch
add_pdn_connect -grid sram -layers $power_layers -cut_pitch $strap_cut_pitch

# PHY strips
# The lower straps lie on the PHY's own supply bars and take their width,
# pitch and order.
set phy [$block findInst $phy_instance]
set phy_box [$phy getBBox]
set bars {}
foreach net {VDD VSS} {
  foreach mpin [[[$phy getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $low_straps} {
        lappend bars [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}] $net]
      }
    }
  }
}
set bars [lsort -integer -index 0 $bars]
if {[llength $bars] < 3} {
  error "the PHY has no $low_straps supply bars to join"
}
lassign [lindex $bars 0] first_centre bar_width first_net
lassign [lindex $bars 2] third_centre
set bar_pitch [expr {double($third_centre - $first_centre) / $dbu}]
set bar_strap_width [expr {double($bar_width) / $dbu}]
set bar_offset [expr {double($first_centre - [$phy_box yMin]) / $dbu}]
puts [format "Power grid: %s straps %.3f um wide every %.3f um from %.3f um over the PHY, %s first" \
  $low_straps $bar_strap_width $bar_pitch $bar_offset $first_net]

# The halo keeps the core's lower straps out of the PHY's halo, where the
# bridges below run.
define_pdn_grid -name phy -macro -cells [[$phy getMaster] getName] -voltage_domains CORE -halo $phy_halo
add_pdn_stripe -grid phy -layer $low_straps -width $bar_strap_width -pitch $bar_pitch \
  -spacing [expr {$bar_pitch / 2 - $bar_strap_width}] -offset $bar_offset -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_connect -grid phy -layers $power_layers -cut_pitch $strap_cut_pitch

# Bridges across the PHY's east halo
# A macro grid keeps its straps within the macro's pins, so the straps on the
# PHY's east strips would end at its edge, short of the top straps and bumps
# in the halo. Each strip is carried on across the halo here, and the grid
# builder then joins these bridges to the top straps they cross.
if {[$phy getOrient] ne "R0"} {
  error "the PHY must stand in R0 for its bridges"
}
lassign [$phy getOrigin] phy_x phy_y
set bridge_end [expr {[$phy_box xMax] + round($phy_halo * $dbu)}]
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $low_straps && $phy_x + [$box xMax] == [$phy_box xMax]} {
        odb::dbSBox_create $wire [$box getTechLayer] [$phy_box xMax] [expr {$phy_y + [$box yMin]}] \
          $bridge_end [expr {$phy_y + [$box yMax]}] STRIPE
      }
    }
  }
}

# Untrimmed, the lower straps run on to the macros' edges, past their last
# top strap, which spreads the current across each SRAM and PHY strip.
pdngen -skip_trim

# Joins between back-to-back SRAMs
# Each macro grid ends its lower straps 40 nm inside its own macro, so two
# SRAMs that abut leave an 80 nm gap between straps on the same track and net.
# Closing it lets each pair spread its current over both macros' straps and
# share the bumps over them. No stack lies in the gap, since the bars stop
# inside each macro.
set tech [[ord::get_db] getTech]
set strap_height [expr {round($sram_gap_strap_width * $dbu)}]
set overlap [expr {round(0.04 * $dbu)}]
foreach net {VDD VSS} {
  set pieces {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $low_straps
          && [$box yMax] - [$box yMin] == $strap_height} {
        dict lappend pieces [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set joins 0
  dict for {track spans} $pieces {
    set spans [lsort -integer -index 0 $spans]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
      set gap [expr {[lindex $east 0] - [lindex $west 1]}]
      if {$gap > 0 && $gap <= 2 * $strap_height} {
        odb::dbSBox_create $wire [$tech findLayer $low_straps] [expr {[lindex $west 1] - $overlap}] [lindex $track 0] \
          [expr {[lindex $east 0] + $overlap}] [lindex $track 1] STRIPE
        incr joins
      }
    }
  }
  if {$joins == 0} {
    error "no back-to-back SRAMs to join on $net"
  }
  puts "Power grid: $joins $net joins between back-to-back SRAMs"
}

# Bump array form
# Release 1.2's grid: the gap straps give way to M8 lines on the rails, the
# PHY's own bump sites get keep-outs and each of our sites an M9 bar. Both
# plans come from the mesh above, written out as DEF, and the bars are planned
# after the rail lines are in.
proc apply_grid_plan {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set unwires [dict create]
  set unvias [dict create]
  set additions {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch [lindex $line 0] {
      unwire { dict set unwires [lrange $line 1 end] 1 }
      unvia { dict set unvias [lrange $line 1 end] 1 }
      wire - via { lappend additions $line }
      default { error "cannot read this line of $path: $line" }
    }
  }
  close $handle

  set removed 0
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set key [list $name [$via getName] {*}[$box getViaXY]]
          set planned unvias
        } else {
          set key [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set planned unwires
        }
        if {[dict exists [set $planned] $key]} {
          odb::dbSBox_destroy $box
          dict unset $planned $key
          incr removed
        }
      }
    }
  }
  if {[dict size $unwires] > 0 || [dict size $unvias] > 0} {
    error "the grid lacks [dict size $unwires] wires and [dict size $unvias] vias of $path,\
      such as [lindex [dict keys $unwires] 0] [lindex [dict keys $unvias] 0]"
  }

  set new_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
    VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
  foreach line $additions {
    set wire [dict get $new_wires [lindex $line 1]]
    if {[lindex $line 0] eq "wire"} {
      lassign $line kind net layer x0 y0 x1 y1
      odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    } else {
      lassign $line kind net name x y
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        error "the grid has no via $name"
      }
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
  puts "Power grid: [file tail $path] took out $removed shapes and added [llength $additions]"
}

if {[info exists grid_form] && $grid_form eq "bump_array"} {
  set plan_dir $build/grid
  file mkdir $plan_dir
  set planner [file join [file dirname $flow_dir] scripts grid_plan.py]

  write_def $plan_dir/mesh.def
  exec python3 $planner lines --def $plan_dir/mesh.def --sram-lef $platform/lef/${sram_master}.lef \
    --phy-lef $::env(FLOW_PHY_LEF) --halo $phy_halo --height $rail_line_height --out $plan_dir/lines.txt \
    >@ stdout 2>@ stderr
  apply_grid_plan $plan_dir/lines.txt

  write_def $plan_dir/lines.def
  exec python3 $planner bridges --def $plan_dir/lines.def --phy-lef $::env(FLOW_PHY_LEF) --pitch $bump_pitch \
    --origin {*}$bump_origin --offset {*}$bump_offset --span $bridge_span --height $bridge_height \
    --out $plan_dir/bridges.txt >@ stdout 2>@ stderr
  apply_grid_plan $plan_dir/bridges.txt

  # Supply pins on cut straps
  # pdngen put each M9 pin on its strap, whole. Where a keep-out or a bar now
  # cuts the strap, the pin follows the pieces, so that no pin shape is left
  # without metal under it.
  set m9 [[ord::get_db_tech] findLayer M9]
  set rebuilt 0
  foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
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
            set ix0 [expr {max($x0, $sx0)}]
            set iy0 [expr {max($y0, $sy0)}]
            set ix1 [expr {min($x1, $sx1)}]
            set iy1 [expr {min($y1, $sy1)}]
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
  puts "Power grid: $rebuilt supply pins follow their cut M9 straps"
}

check_supplies

write_db $build/2_pdn.odb
