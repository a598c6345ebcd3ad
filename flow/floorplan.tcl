# Floorplan: die from the netlist's area, the PHY, the SRAM rows, taps and pins

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $::env(FLOW_PHY_LEF)
read_slow_libraries

read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# die size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Heights go in steps of whole rows and whole M4 tracks, so that both SRAM
# rows are flush with the core and their M4 pins still sit on tracks.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $place_site]] ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set step [expr {$row_height / [gcd $row_height $m4_pitch] * $m4_pitch}]

# The core sits one step inside the die at the south and north edges, because
# the rails of the outer rows and their vias reach past the row edge. The die
# keeps the aspect ratio, and the core the utilization.
set margin [expr {double($step) / $dbu}]
set die_height [expr {$margin + sqrt($margin * $margin + $core_area / $aspect_ratio)}]
set height_units [expr {round($die_height * $dbu / $step) * $step}]
set core_units [expr {$height_units - 2 * $step}]
set site_width [$site getWidth]
set width_units [expr {round($core_area * $dbu * $dbu / $core_units / $site_width) * $site_width}]
set width [expr {double($width_units) / $dbu}]
set height [expr {double($height_units) / $dbu}]

# Since RTL freeze the outline is fixed, and the sizing above only reports how
# far the netlist has moved from 53%.
if {[info exists frozen_outline] && [llength $frozen_outline] == 2} {
  puts [format "Floorplan: sizing from the netlist gives %.3f x %.3f um; the frozen outline is used" $width $height]
  lassign $frozen_outline width height
}
set core_bottom $margin
set core_top [expr {$height - $margin}]
set utilization [expr {($cell_area + $macro_area) / ($width * ($core_top - $core_bottom))}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f to %.3f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $width $height $core_bottom $core_top [expr {100.0 * $utilization}] [expr {$width / $height}]]
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $cell_area $macro_area $width $height]
puts $report [format "core_bottom_um %.3f\ncore_top_um %.3f\nutilization %.4f" $core_bottom $core_top $utilization]
close $report

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] -site $place_site
source $platform/openRoad/make_tracks.tcl

# The PHY takes the die's southwest corner, below the core's south edge, where
# the macro placer would not put it.
set phy [$block findInst $phy_instance]
$phy setOrient R0
$phy setLocation 0 0
set phy_box [$phy getBBox]
set phy_east [expr {double([$phy_box xMax]) / $dbu}]
set phy_north [expr {double([$phy_box yMax]) / $dbu}]
set halo_units [expr {round($phy_halo * $dbu)}]
odb::dbBlockage_create $block 0 0 [expr {[$phy_box xMax] + $halo_units}] [expr {[$phy_box yMax] + $halo_units}]
$phy setPlacementStatus FIRM
odb::dbBox_create $phy $halo_units $halo_units $halo_units $halo_units

# SRAM groups
proc sram_index {name} {
  if {[regexp {\[(\d+)\\?\]} $name -> index]} {
    return $index
  }
  return -1
}
set write_queue_data {}
set write_queue_address {}
set metadata_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $write_queue_pattern $name]} {
    if {[sram_index $name] >= 0} {
      lappend write_queue_data [list [sram_index $name] $name]
    } else {
      lappend write_queue_address $name
    }
  } elseif {[string match $metadata_pattern $name]} {
    set bank 0
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank
    set store [expr {[string match *tag* $name] ? "tag" : "data"}]
    dict set metadata_macros "[sram_index $name].$bank" $store $name
  } else {
    error "SRAM $name belongs to neither the write queue nor the metadata cache"
  }
}
set write_queue_data [lmap entry [lsort -integer -index 0 $write_queue_data] {lindex $entry 1}]
set metadata_pairs [lsort [split [join $metadata_rows ,] ,]]
if {[llength $write_queue_data] != 8 || [llength $write_queue_address] != 1 \
    || [lsort [dict keys $metadata_macros]] ne $metadata_pairs || [llength $metadata_pairs] != 4 * $metadata_banks} {
  error "expected 8 + 1 write queue SRAMs and a tag and a data SRAM for each of $metadata_pairs"
}
dict for {pair stores} $metadata_macros {
  if {![dict exists $stores tag] || ![dict exists $stores data]} {
    error "metadata way and bank $pair lacks its tag or data SRAM"
  }
}

# In R0 the SRAM pins lie on its west edge, in MY on its east edge. Each pair
# stands back to back with its neighbours, and its two pin edges face one channel.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set south_start [expr {$phy_east + $phy_halo + $phy_register_channel}]
set south_end [expr {$width - $east_margin}]
if {[info exists sram_channel]} {
  set channel $sram_channel
} else {
  set channel [expr {($south_end - $south_start - 9 * $sram_width) / 4}]
  set channel [expr {floor($channel / ($site_width / double($dbu))) * $site_width / double($dbu)}]
}
puts [format "Floorplan: SRAM channels %.3f um" $channel]
if {$channel < $sram_channel_min} {
  error "SRAM channels of $channel um leave no room for logic"
}

# The address SRAM faces the PHY output registers west of it.
set x $south_start
place_macro -macro_name $write_queue_address -location [list $x $core_bottom] -orientation R0 -exact
set x [expr {$x + $sram_width}]
foreach {west east} $write_queue_data {
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY -exact
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name $east -location [list $x $core_bottom] -orientation R0 -exact
  set x [expr {$x + $sram_width}]
}

# The metadata rows hang from the north core edge, the first row at the top. They
# start one macro east of the address SRAM, shifted by whole write queue periods.
set period [expr {2 * $sram_width + $channel}]
set north_start [expr {$south_start + $sram_width}]
set north_y [expr {$core_top - $sram_height}]
set north_channel [expr {[info exists metadata_channel] ? $metadata_channel : $channel}]
foreach row $metadata_rows {
  set x [expr {$north_start + $metadata_row_shift * $period}]
  foreach pair [split $row ,] {
    place_macro -macro_name [dict get $metadata_macros $pair tag] -location [list $x $north_y] -orientation MY -exact
    set x [expr {$x + $sram_width + $north_channel}]
    place_macro -macro_name [dict get $metadata_macros $pair data] -location [list $x $north_y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
  }
  set north_y [expr {$north_y - $sram_height}]
}

# Every macro inside the die, on the manufacturing grid and clear of the others.
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width_units || [$box yMax] > $height_units} {
    error "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $sram_row_halo -halo_width_y $sram_row_halo

# pins
suppress_message PPL 70
proc track_position {layer_name near} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set origin [lindex $positions 0]
  set pitch [expr {[lindex $positions 1] - $origin}]
  return [expr {double($origin + round(($near * $dbu - $origin) / double($pitch)) * $pitch) / $dbu}]
}

proc place_pin_row {ports edge layers from to} {
  global width height
  set spacing [expr {($to - $from) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track_position $layer [expr {$from + ($index + 0.5) * $spacing}]]
    switch $edge {
      east {set location [list $width $along]}
      west {set location [list 0 $along]}
      north {set location [list $along $height]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name count} {
  set bits {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set host_write [concat host_wr_valid host_wr_ready host_wr_poison host_wr_epoch_end \
  [bus host_wr_epoch 8] host_epoch_done_valid [bus host_epoch_done 8] \
  [bus host_wr_addr 40] [bus host_wr_data 512]]
set host_read [concat host_rd_valid host_rd_ready host_rd_poison [bus host_rd_addr 40] [bus host_rd_data 512]]
place_pin_row $host_write east $east_pin_layers 1.0 [expr {$height / 2 - 0.5}]
place_pin_row $host_read east $east_pin_layers [expr {$height / 2 + 0.5}] [expr {$height - 1.0}]

set metadata [concat md_req_valid md_req_ready md_req_write [bus md_req_mask 8] [bus md_req_addr 31] \
  [bus md_req_data 64] md_fill_valid md_fill_ready [bus md_fill_addr 31] [bus md_fill_data 64]]
place_pin_row $metadata north $north_pin_layer $north_start $south_end

set fabric [concat hclk hresetn test_mode scan_en ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite \
  [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] ahb_hready ahb_hreadyout ahb_hresp \
  [bus ahb_hwdata 32] [bus ahb_hrdata 32]]
place_pin_row $fabric north $north_pin_layer 2.0 [expr {$north_start - 2.0}]

# Chain 15 (hclk) takes the west slot, near the AHB logic. The clk chains
# follow west to east in the order in which they are stitched.
set chains [list $scan_hclk_chain]
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
  lappend chains $chain
}
set scan_ports {}
foreach chain $chains {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan_ports north $scan_pin_layer 2.0 [expr {$width - 2.0}]

place_pin_row {ref_clk rst_n} west $west_pin_layers [expr {$phy_north + $phy_halo + 1.0}] \
  [expr {$phy_north + $phy_halo + 3.0}]

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the floorplan"
  }
}

write_db $build/1_floorplan.odb
