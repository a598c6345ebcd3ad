# Hand-off views of the routed block, one in each session: VIEW names a corner
# (SS, TT, FF) for the Liberty timing model, with the abstract LEF at SS, or a
# mode (func, shift) for its constraints as the timer holds them. With several
# corners loaded the fast model would take the slow corner's delays up to the
# clock tree, so no session loads more than one.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set view $::env(VIEW)
set out $build/views
file mkdir $out

# The one corner's cell, SRAM and PHY views.
proc read_view_libraries {corner} {
  global platform platform_vts sram_master
  suppress_message STA 1122
  foreach vt $platform_vts {
    set name [vt_name $vt]
    foreach file [list AO_${name}_${corner}_nldm_211120.lib.gz INVBUF_${name}_${corner}_nldm_220122.lib.gz \
                    OA_${name}_${corner}_nldm_211120.lib.gz SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
                    SEQ_${name}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  # The SRAM has a typical view only, which the constraints derate.
  read_liberty $platform/lib/NLDM/${sram_master}.lib
  read_liberty [file join [file dirname $::env(FLOW_PHY_LEF)] ddr5_phy_${corner}.lib]
}

read_db $build/final/$design.odb
if {$view in {func shift}} {
  # The mode's constraints, written out with the port budgets resolved to this
  # layout's reference pins, so that the file stands without the sources it reads.
  read_view_libraries SS
  set ::clock_tree_built 1
  read_sdc [file join [file dirname $::env(FLOW_SDC)] $view.sdc]
  write_sdc -no_timestamp $out/${design}_$view.sdc
  puts "wrote $out/${design}_$view.sdc"
} else {
  read_view_libraries $view
  set ::clock_tree_built 1
  # The model leaves the drivers of the inputs to the level that instantiates the
  # block: a driving cell on the clock port would be counted into every arc.
  set ::ideal_input_drive 1
  read_constraints
  read_spef $build/final/$design.spef

  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
  puts "wrote $out/${design}_$view.lib"

  if {$view eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "wrote $out/$design.lef"
  }
}
