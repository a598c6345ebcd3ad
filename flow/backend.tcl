# Procedures shared by the stages from the clock tree on

proc read_corner_libraries {} {
  global platform platform_vts sram_master timing_corners

  # The kit's fast RVT library lacks a few XOR and XNOR arcs of the slow one.
  # The timer reports them when it first links, which would stop read_constraints.
  suppress_message STA 1122
  define_corners {*}[dict keys $timing_corners]
  dict for {corner kit_corner} $timing_corners {
    foreach vt $platform_vts {
      set name [vt_name $vt]
      foreach file [list AO_${name}_${kit_corner}_nldm_211120.lib.gz INVBUF_${name}_${kit_corner}_nldm_220122.lib.gz \
                      OA_${name}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${name}_${kit_corner}_nldm_211120.lib.gz \
                      SEQ_${name}_${kit_corner}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
      }
    }

    # The SRAM has a typical view only, which the constraints derate.
    read_liberty -corner $corner $platform/lib/NLDM/${sram_master}.lib
    read_liberty -corner $corner [file join [file dirname $::env(FLOW_PHY_LEF)] ddr5_phy_${kit_corner}.lib]
  }
}

# Clock wires go on the low-resistance layer that the tree is routed on.
proc set_clock_wire_parasitics {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# The SRAM clock pins, which the tree builder would put on a tree of their own.
proc sram_clock_iterms {} {
  global sram_master sram_clock_pins
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      foreach pin $sram_clock_pins {
        lappend iterms [$inst findITerm $pin]
      }
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Latency of every clk sink (register clock pins and SRAM clock pins) from
# the PHY's clock pin, at each corner, midway between early and late. Writes
# insertion (the latest sink) and skew (latest less earliest) to the report.
proc report_clock_tree_figures {file} {
  global scan_clk_root phy_instance
  set sinks [all_registers -clock clk -edge_triggered -clock_pins]
  set sinks [lmap pin $sinks {expr {[get_full_name [$pin instance]] eq $phy_instance ? [continue] : $pin}}]
  set report [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set root [clock_pin_arrival $scan_clk_root $name]
    set latest -1e9
    set earliest 1e9
    foreach pin $sinks {
      set at [clock_pin_arrival [get_full_name $pin] $name]
      if {$at eq {}} {
        continue
      }
      set at [expr {$at - $root}]
      if {$at > $latest} {
        set latest $at
        set latest_pin [get_full_name $pin]
      }
      if {$at < $earliest} {
        set earliest $at
        set earliest_pin [get_full_name $pin]
      }
    }
    puts $report [format "%s insertion_ps %.1f at %s" $name $latest $latest_pin]
    puts $report [format "%s earliest_ps %.1f at %s" $name $earliest $earliest_pin]
    puts $report [format "%s skew_ps %.1f over %d sinks" $name [expr {$latest - $earliest}] [llength $sinks]]
  }
  close $report
  puts -nonewline [read [set handle [open $file]]]
  close $handle
}

proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Keeps M5 off the pin edge of every SRAM while the router works. With M5
# free there, the router drops a V4 via on each 24 nm M4 pin and pads it into
# the macro, where the pad shorts to the macro's own M4 supply bars. Blocked,
# every pin is entered on M4 from the channel. Returns the blockages, which
# must go again before the database is written.
proc block_sram_pin_edges {} {
  global sram_master sram_edge_layer sram_edge_outside sram_edge_inside
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $sram_edge_layer]
  set outside [expr {round($sram_edge_outside * $dbu)}]
  set inside [expr {round($sram_edge_inside * $dbu)}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x1 [expr {[$box xMax] - $inside}]
      set x2 [expr {[$box xMax] + $outside}]
    } else {
      set x1 [expr {[$box xMin] - $outside}]
      set x2 [expr {[$box xMin] + $inside}]
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]]
  }
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# The scan enable tree is constant under the case analysis of the
# constraints, and the timer then gives it no slew at all, so its limits would
# never be repaired. The case analysis is lifted for this repair and set back
# to the functional value after it.
proc repair_scan_enable_tree {} {
  global scan_enable_port slew_margin
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 $port
}
