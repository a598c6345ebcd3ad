# Functional ECO on release 1.2's routed database: the cells, nets and
# connections of scripts/eco_patch.py's plan. No existing cell moves. The
# changed nets lose their wiring here and are routed by flow/eco3_route.tcl.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set start $::env(ECO_START)
set changes $::env(ECO_CHANGES)
set out $::env(ECO_OUT)

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the plan names $name, which the database lacks"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the plan names net $name, which the database lacks"
  }
  return $net
}

# read the plan
set removals {}
set emptied {}
set new_nets {}
set additions {}
set connections {}
set handle [open $changes]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    remove { lappend removals [lindex $fields 1] }
    unnet { lappend emptied [lindex $fields 1] }
    net { lappend new_nets [lindex $fields 1] }
    add { lappend additions [lrange $fields 1 end] }
    connect { lappend connections [lrange $fields 1 end] }
    default { error "cannot read this line of $changes: $line" }
  }
}
close $handle

# Nets whose pins change are collected before any edit, so that their old
# wiring can go.
set touched [dict create]
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
    }
  }
  dict set touched $net_name 1
}

# removals: fill and decap under the new cells, and logic the change leaves unread
foreach name $removals {
  set inst [find_instance $block $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# new nets and cells
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name of the plan exists already"
  }
  odb::dbNet_create $block $name
}
set orients {N R0 S R180 FN MY FS MX}
foreach addition $additions {
  lassign $addition name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  # The database keeps the brackets of hierarchical names escaped, as the
  # netlist's own cells have them, so that the DEF names them alike.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# connections of new cells, and the existing pins that move
foreach connection $connections {
  lassign $connection name pin net_name
  set iterm [[find_instance $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $block $net_name]
}

# nets that the change leaves with no pin at all
foreach name $emptied {
  set net [find_net $block $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "net $name still has pins after the removals"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

# The gaps that the new cells leave in the fill take fill again.
set fillers {}
foreach vt $platform_vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_$vt
  }
}
set before [llength [$block getInsts]]
filler_placement $fillers
puts "ECO 3: [expr {[llength [$block getInsts]] - $before}] fill cells added"
global_connect
check_supplies

# the changed nets lose their wiring
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO 3: removed [llength $removals] cells and [llength $emptied] nets, added [llength $additions] cells\
  and [llength $new_nets] nets, made [llength $connections] connections, unwired $unwired nets"

set handle [open $out/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

check_placement -verbose
file mkdir $out
write_db $out/eco3_placed.odb
write_def $out/eco3_placed.def
