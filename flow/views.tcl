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
  if {$view eq "func"} {
    read_sdc $::env(FLOW_SDC)
  } else {
    read_sdc [file join [file dirname $::env(FLOW_SDC)] $view.sdc]
  }
  write_sdc -no_timestamp $out/${design}_$view.sdc
  puts "wrote $out/${design}_$view.sdc"

} elseif {$view eq "abstract"} {
  # Signal pins as the router placed them. The supply pins and the
  # obstructions are rewritten from the final DEF and the bump points.
  file mkdir $build/abstract
  write_abstract_lef $build/abstract/$design.lef
  puts "wrote $build/abstract/$design.lef"

} elseif {[regexp {^flat_(\w+)$} $view -> corner]} {
  # Every port is timed from the ref_clk or hclk edge at the port with zero
  # external delay, so that the worst check of an input gives its setup and
  # hold, and the arrival at an output its clock to output, as the model counts
  # them. The scan chain on hclk is the one that settings.tcl names.
  read_corner $corner
  set hclk_scan [list "scan_in\[$scan_hclk_chain\]" "scan_out\[$scan_hclk_chain\]"]
  foreach port [get_ports {host_* md_* ahb_* scan_in* scan_out*}] {
    set name [get_full_name $port]
    set clock [expr {[string match ahb_* $name] || $name in $hclk_scan ? "hclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
  # The timing update prints to the log here, so the reports get the paths alone.
  report_worst_slack -max
  report_worst_slack -min

  file mkdir $build/reports
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
  }

  # the worst path of each interface and arc, for reading
  set report $build/reports/flat_paths_$corner.rpt
  file delete $report
  foreach {interface clock} {host clk md clk ahb hclk} {
    set inputs [get_ports ${interface}_* -filter "direction == input"]
    set outputs [get_ports ${interface}_* -filter "direction == output"]
    foreach {arc delay from to} [list setup max $inputs {} hold min $inputs {} \
                                   max_clock_to_output max [get_clocks $clock] $outputs \
                                   min_clock_to_output min [get_clocks $clock] $outputs] {
      set handle [open $report a]
      puts $handle "interface $interface $arc"
      close $handle
      set options [list -from $from -path_delay $delay -group_path_count 1 -digits 2]
      if {$to ne {}} {
        lappend options -to $to
      }
      report_checks {*}$options >> $report
    }
  }
  puts "wrote $report"

  # One line a port, clock and arc: the worst setup and hold over every check
  # that the input reaches, and the latest and earliest arrival at the output.
  # An input whose paths to a clock are bounded only by a path exception
  # (rst_n and hresetn) gets the word exception, because the model cannot
  # carry such a bound.
  set report $build/reports/flat_ports_$corner.rpt
  set handle [open $report w]
  puts $handle "corner $corner"
  foreach port [all_inputs] {
    if {[get_full_name $port] in [dict values $clock_ports]} {
      continue
    }
    foreach {delay arc} {max setup min hold} {
      set figures [dict create]
      foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set clock [dict get $clock_ports [get_name [$end target_clk]]]
        if {[$end is_path_delay]} {
          if {![dict exists $figures $clock]} {
            dict set figures $clock exception
          }
          continue
        }
        if {![$end is_check]} {
          error "a path from [get_full_name $port] ends at [get_full_name [get_property $end endpoint]], no check"
        }
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set figure [expr {$delay eq "max" ? $arrival - $capture + $margin : $capture + $margin - $arrival}]
        set known [expr {[dict exists $figures $clock] ? [dict get $figures $clock] : "exception"}]
        if {$known eq "exception" || $figure > $known} {
          dict set figures $clock $figure
        }
      }
      dict for {clock figure} $figures {
        puts $handle [format "%s %s %s - %s" [get_full_name $port] $clock $arc \
                        [expr {$figure eq "exception" ? $figure : [format %.3f $figure]}]]
      }
    }
  }

  # Outputs are timed at several loads besides the 5 fF of the constraints,
  # so that the check holds the model's tables over their range and not at
  # one point of them.
  set arrival_line {^\((\w+) \^\) r (\S+):(\S+) f (\S+):(\S+)$}
  foreach load {0 5 20 80} {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set name [get_full_name $port]
      with_output_to_variable arrivals {
        report_arrival -digits 3 $port
      }
      foreach line [split [string trim $arrivals] "\n"] {
        if {$line eq ""} {
          continue
        }
        if {![regexp $arrival_line $line -> clock rise_early rise_late fall_early fall_late]} {
          error "unread arrival at $name: $line"
        }
        set clock [dict get $clock_ports $clock]
        set latest [expr {max($rise_late, $fall_late)}]
        set earliest [expr {min($rise_early, $fall_early)}]
        puts $handle [format "%s %s max_clock_to_output %g %.3f" $name $clock $load $latest]
        puts $handle [format "%s %s min_clock_to_output %g %.3f" $name $clock $load $earliest]
      }
    }
  }
  close $handle
  puts "wrote $report"

} elseif {[regexp {^paths_(\w+)$} $view -> corner]} {
  # Worst paths of the classes that bind at a faster clock, timed as sign-off
  # times the block: the port drivers and budgets of the constraints, one corner.
  read_view_libraries $corner
  set ::clock_tree_built 1
  read_constraints
  read_spef $build/final/$design.spef
  report_worst_slack -max
  report_worst_slack -min

  set phy_inputs [get_pins -of_objects [get_cells $phy_instance] -filter "direction == input"]
  set phy_outputs [get_pins -of_objects [get_cells $phy_instance] -filter "direction == output"]
  set metadata [get_cells -hierarchical u_metadata_cache.*]
  set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
    -filter "direction == output"]
  set classes [list \
    "to the PHY's inputs" [list -to $phy_inputs -path_delay max] \
    "to the PHY's inputs, hold" [list -to $phy_inputs -path_delay min] \
    "from the PHY's outputs" [list -from $phy_outputs -path_delay max] \
    "from the PHY's outputs, hold" [list -from $phy_outputs -path_delay min] \
    "metadata pipeline" [list -from $metadata -to $metadata -path_delay max] \
    "from the SRAMs" [list -through $sram_outputs -path_delay max] \
    "host inputs" [list -from [get_ports host_* -filter "direction == input"] -path_delay max] \
    "host outputs" [list -to [get_ports host_* -filter "direction == output"] -path_delay max] \
    "metadata ports" [list -through [get_ports md_*] -path_delay max] \
    "any path" [list -path_delay max] \
    "any path, hold" [list -path_delay min]]

  file mkdir $build/reports
  set report $build/reports/paths_$corner.rpt
  set summary [open $build/reports/paths_$corner.txt w]
  file delete $report
  foreach {class options} $classes {
    set paths [find_timing_paths {*}$options -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no path in the class $class"
    }
    # one path a group comes back, so the class takes the worst of them
    set path [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path slack]} {
        set path $other
      }
    }
    puts $summary [format "%-30s %8.1f ps  %s to %s" $class [expr {[$path slack] * 1e12}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    set handle [open $report a]
    puts $handle "class $class"
    close $handle
    report_checks {*}$options -group_path_count 1 -sort_by_slack -digits 1 -fields {fanout cap slew} >> $report
  }
  close $summary
  puts "wrote $report"

} else {
  # The writer leaves the derates off the delay arcs, so this model goes to
  # scripts/derate_model.py before it becomes a view (flow/flow.mk).
  read_corner $view
  file mkdir $build/timing_model
  write_timing_model -library_name ${design}_$view -cell_name $design $build/timing_model/${design}_$view.lib
  puts "wrote $build/timing_model/${design}_$view.lib"
}
