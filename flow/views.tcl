# Hand-off views of the routed block, one VIEW a session (flow/flow.mk names them).
# With several corners loaded the fast model would take the slow corner's
# delays up to the clock tree, so no session loads more than one.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set view $::env(VIEW)
set out $build/views
file mkdir $out

# one corner's cell, SRAM and PHY views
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

# One corner with the routed parasitics. The model leaves the drivers of the
# inputs to the level that instantiates the block, because a driving cell on
# the clock port would be counted into every arc. The flat timing that the
# model is compared with takes the same ideal inputs.
proc read_corner {corner} {
  global build design
  read_view_libraries $corner
  set ::clock_tree_built 1
  set ::ideal_input_drive 1
  read_constraints
  # The kit ships one extraction rule set, so one SPEF serves every corner.
  read_spef $build/final/$design.spef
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

} elseif {$view eq "abstract"} {
  # Signal pins as the router placed them. The supply pins and the
  # obstructions are rewritten from the final DEF and the bump points.
  file mkdir $build/abstract
  write_abstract_lef $build/abstract/$design.lef
  puts "wrote $build/abstract/$design.lef"

} elseif {[regexp {^flat_(\w+)$} $view -> corner]} {
  # Each interface's ports are timed from the ref_clk or hclk edge at the
  # port, with zero input and output delay, so an input's worst slack gives its
  # setup and an output's arrival its clock to output, as the model counts them.
  read_corner $corner
  file mkdir $build/reports
  set report $build/reports/flat_ports_$corner.rpt
  proc add_line {file text} {
    set handle [open $file a]
    puts $handle $text
    close $handle
  }
  file delete $report
  add_line $report "corner $corner"

  foreach {interface clock} {host clk md clk ahb hclk} {
    set inputs [get_ports ${interface}_* -filter "direction == input"]
    set outputs [get_ports ${interface}_* -filter "direction == output"]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    # The timing update prints to the log here, so the report gets the paths alone.
    report_worst_slack -max

    add_line $report "interface $interface input"
    report_checks -from $inputs -path_delay max -group_path_count 1 -digits 2 >> $report
    add_line $report "interface $interface output"
    report_checks -from [get_clocks $clock] -to $outputs -path_delay max -group_path_count 1 -digits 2 >> $report
  }
  puts "wrote $report"

} else {
  read_corner $view
  write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
  puts "wrote $out/${design}_$view.lib"
}
