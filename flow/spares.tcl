# Spare cells for metal-only ECOs, sourced by the detail placement stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic band
# The band lies between the write queue row on the south edge and the
# metadata row on the north edge.
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  if {[string match $write_queue_pattern [$inst getName]]} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } elseif {[string match $metadata_pattern [$inst getName]]} {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}
set phy_box [[$block findInst $phy_instance] getBBox]
set phy_keepout_x [expr {[$phy_box xMax] + round($phy_halo * $dbu)}]
set phy_keepout_y [expr {[$phy_box yMax] + round($phy_halo * $dbu)}]
puts [format "Spares: logic band from %.1f to %.1f um" [expr {double($band_south) / $dbu}] [expr {double($band_north) / $dbu}]]

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  }
}

# cluster places
# A regular grid covers the band, and each named unit gets clusters of its
# own, one at the centroid of each equal share of its registers taken along
# the longer side of their spread.
set places {}
lassign $spare_grid columns rows
set band_width [expr {[$core xMax] - [$core xMin]}]
set band_height [expr {$band_north - $band_south}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $band_width / $columns)}]
    set y [expr {round($band_south + ($row + 0.5) * $band_height / $rows)}]
    if {$x < $phy_keepout_x && $y < $phy_keepout_y} {
      set y [expr {$phy_keepout_y + round($dbu)}]
    }
    lappend places [list $x $y grid $flops]
  }
}

foreach {unit count} $spare_units {
  set members [lmap inst $flops {expr {[string match "$unit.*" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $members] < $count} {
    error "unit $unit has [llength $members] registers, fewer than its $count spare clusters"
  }
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $members]
  set total [llength $sorted]
  for {set share 0} {$share < $count} {incr share} {
    set part [lrange $sorted [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $part {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend places [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $unit $members]
  }
}

# spare clock
# A spare flop hangs on the ungated clock net of the nearest register, so the
# tree builder gives it a leaf like any other sink. The walk goes back through
# clock gates only, which before the tree leaves the PHY's clock net or the
# net behind the hclk port's buffer.
proc ungated_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set gate {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq {}} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

proc nearest {x y insts} {
  set best {}
  set best_distance {}
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# clusters
# Each cluster's inputs are shared between its own two tie cells, so that
# neither tie net carries more than about fifteen pins. Outputs stay open.
set tie_high_master [[ord::get_db] findMaster [lindex $spare_tie_cells 0]]
set tie_low_master [[ord::get_db] findMaster [lindex $spare_tie_cells 1]]
set row_height [$tie_low_master getHeight]
set spare_gates {}
set spare_flops {}
set cluster 0
foreach place $places {
  lassign $place x y origin candidates
  set prefix [format "spare_%02d" $cluster]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells [list [list [lindex $spare_tie_cells 0] tie_high] [list [lindex $spare_tie_cells 1] tie_low]]
  foreach {master count} $spare_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master [lindex [split $master _] 0]_$k]
    }
  }

  set clock_net [ungated_clock_net [nearest $x $y $candidates]]
  set offsets {0 0}
  set index 0
  foreach entry $cells {
    lassign $entry master_name suffix
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no spare master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    set row [expr {$index % 2}]
    set inst_x [expr {$x + [lindex $offsets $row]}]
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
    $inst setLocation $inst_x [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr index

    if {$master eq $tie_high_master} {
      [$inst findITerm H] connect $high
      lappend spare_gates [$inst getName]
      continue
    }
    if {$master eq $tie_low_master} {
      [$inst findITerm L] connect $low
      lappend spare_gates [$inst getName]
      continue
    }
    set tie [expr {[lsearch -exact $spare_tie_high $master_name] >= 0 ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spare_gates [$inst getName]
    }
  }
  puts [format "Spares: %s at %.1f %.1f um (%s), flops on %s" $prefix [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $origin [$clock_net getName]]
  incr cluster
}

# Gates, tie cells and tie nets are held as placed and sized. The flops are
# not, because the tree builder stops on a held sink (ODB-0370).
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets spare_*_high]
set_dont_touch [get_nets spare_*_low]
puts "Spares: $cluster clusters, [llength $spare_gates] gates and tie cells, [llength $spare_flops] flops"
