# Picture of the final DEF: macros, cells and the clock tree, with signal
# routing and the power straps left out

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $platform_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${sram_master}.lef
read_lef $::env(FLOW_PHY_LEF)
read_def $build/final/kokopu_pfp.def

# Cut the image to the die. The viewer draws the PHY's 5 um placement halo
# beyond the die's west and south edges, where it reads as the PHY sticking
# out of the block.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

save_image -area $die_area -width 1000 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $build/final/kokopu_pfp.png
