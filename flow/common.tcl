# Procedures shared by the stages: kit views, constraints, checks and port buffers

# A speed grade's own settings, named by FLOW_SETTINGS, override those of flow/settings.tcl,
# which every stage reads before this file. A release may add a file of its own after the grade's.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set design kokopu_pfp
set build $::env(FLOW_BUILD)

proc vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

proc read_slow_libraries {} {
  global platform platform_vts sram_master
  foreach vt $platform_vts {
    set name [vt_name $vt]
    foreach file [list AO_${name}_SS_nldm_211120.lib.gz INVBUF_${name}_SS_nldm_220122.lib.gz \
                    OA_${name}_SS_nldm_211120.lib.gz SIMPLE_${name}_SS_nldm_211120.lib.gz \
                    SEQ_${name}_SS_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }

  # The SRAM has a typical view only; the constraints derate it.
  read_liberty $platform/lib/NLDM/${sram_master}.lib
  read_liberty $::env(FLOW_PHY_LIB)
}

proc set_wire_parasitics {} {
  global platform

  source $platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# A constraint that matches nothing or cannot be read stops the stage.
proc read_constraints {} {
  global dont_use_cells
  with_output_to_variable messages {
    read_sdc $::env(FLOW_SDC)
  }
  puts -nonewline $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    error "the constraints do not read cleanly: $line"
  }
  set_dont_use $dont_use_cells
  set_wire_parasitics
}

# An unclocked register, an untimed port or endpoint, or a loop stops the
# stage, unless every object listed under the warning matches one of excused.
proc check_constraints {{excused {}}} {
  with_output_to_variable report {
    check_setup -verbose
  }
  puts -nonewline $report
  set warning {}
  set gaps {}
  foreach line [split $report "\n"] {
    if {[string match Warning:* $line]} {
      set warning $line
    } elseif {[regexp {^\s+(\S+)} $line -> object]} {
      set is_excused 0
      foreach pattern $excused {
        if {[string match $pattern $object]} {
          set is_excused 1
        }
      }
      if {!$is_excused} {
        lappend gaps "$warning $object"
      }
    } elseif {$warning ne {} && [string trim $line] ne {}} {
      lappend gaps $warning
    }
  }
  if {[regexp -line {^Warning:.*$} $report] && $warning eq {}} {
    lappend gaps $report
  }
  if {[llength $gaps] > 0} {
    error "the constraints leave [llength $gaps] gaps, the first: [lindex $gaps 0]"
  }
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# A port buffer, placed at the port's pin for placement to move in.
proc new_port_buffer {bterm} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "[$bterm getName]_buffer"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Every port that switches gets a buffer of its own: an input drives a lone
# buffer, and an output is driven by a buffer that drives nothing else.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set first [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [string match BUF* [[$first getMaster] getName]]} {
      continue
    }
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [new_port_buffer $bterm]
      set inner [odb::dbNet_create $block "${name}_buffered"]
      foreach iterm $iterms {
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      set driven [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {[llength $driven] == [llength $iterms]} {
        continue
      }
      # The port keeps its name on the outer net, or the inner one would read
      # as the port in the DEF and SPEF, with two drivers.
      set buffer [new_port_buffer $bterm]
      $net rename "${name}_driver"
      set outer [odb::dbNet_create $block $name]
      $bterm connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
    }
    puts "Port buffer on $name"
  }
}

# A supply pin on no net, or a supply net in pieces, stops the stage.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are on no net, such as [lrange $loose 0 2]"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
