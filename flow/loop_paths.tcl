# The metadata loop's stages at the slow corner on a routed layout: for each stage of the
# cache pipeline the worst setup path, with its data arrival, required time, slack, cell
# count and the clock arrival at its launch and capture, and the worst path into the read
# gates' enables. LOOP_LAYOUT names the build folder, LOOP_REPORT the report; the stage
# and layout scripts' settings give the rest.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend.tcl

set out $::env(LOOP_LAYOUT)
set report_file $::env(LOOP_REPORT)

# A database after the clock tree (LOOP_DB) is timed with placement parasitics, the final
# layout with its extraction.
if {[info exists ::env(LOOP_DB)]} {
  read_db $::env(LOOP_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $platform_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/${sram_master}.lef
  read_lef $::env(FLOW_PHY_LEF)
  read_def $out/final/$design.def
}

read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_clock_wire_parasitics
if {[info exists ::env(LOOP_DB)]} {
  estimate_parasitics -placement
} else {
  read_spef $out/final/$design.spef
}

# stage name, launch pins, capture pins
set cache u_metadata_cache
set stages [list \
  read "$cache.*u_tag*/rdata_out* $cache.*u_data*/rdata_out*" "$cache.m2_*/D" \
  compare "$cache.m2_*/CLK" "$cache.m3_*/D $cache.tag_error*/D" \
  bypass "$cache.m3_*/CLK $cache.m4_*/CLK $cache.history_*/CLK" \
    "$cache.m4_*/D $cache.history_*/D $cache.md_poison*/D $cache.miss_*/D" \
  read_gate "*" "$cache.*u_tag*u_read_gate*/ENA $cache.*u_data*u_read_gate*/ENA"]

proc pins_of {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found]} {
      lappend pins {*}$found
    }
  }
  return $pins
}

set report [open $report_file w]
puts $report "stage\tstartpoint\tendpoint\tarrival_ps\trequired_ps\tslack_ps\tcells"
foreach {stage from to} $stages {
  set to_pins [pins_of $to]
  if {[llength $to_pins] == 0} {
    error "stage $stage: no capture pins match $to"
  }
  if {$from eq "*"} {
    set paths [find_timing_paths -to $to_pins -path_delay max -corner slow -group_path_count 1]
  } else {
    set from_pins [pins_of $from]
    if {[llength $from_pins] == 0} {
      error "stage $stage: no launch pins match $from"
    }
    set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max -corner slow -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "stage $stage: no path"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set cells [expr {([llength $points] - 1) / 2}]
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $stage \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path arrival] [get_property $path required] \
    [get_property $path slack] $cells]
  report_checks -path_delay max -corner slow -through [get_property $path endpoint] \
    {*}[expr {$from eq "*" ? {} : [list -from [pins_of $from]]}] -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
close $report
