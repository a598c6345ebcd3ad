# Metal-only ECO on release 2.0's routed database: the spare cells of
# scripts/eco_spares.py's plan take their new connections. No cell is added,
# removed or moved. The changed nets lose their wiring here and are routed
# alone by flow/eco3_route.tcl.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set start $::env(ECO_START)
set changes $::env(ECO_CHANGES)
set out $::env(ECO_OUT)

read_db $start
set block [ord::get_db_block]

# the plan: new nets and connections only
set new_nets {}
set connections {}
set handle [open $changes]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net { lappend new_nets [lindex $fields 1] }
    connect { lappend connections [lrange $fields 1 end] }
    default { error "a metal-only plan holds nets and connections only: $line" }
  }
}
close $handle

# cells and places before the change
set places {}
foreach inst [$block getInsts] {
  lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every net whose pins change loses its wiring, the ties that the spares
# leave included.
set touched [dict create]
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the plan names $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  dict set touched $net_name 1
}

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name of the plan exists already"
  }
  odb::dbNet_create $block $name
}

# The spares and their tie nets are marked dont-touch so that no repair of
# the flow takes them. The mark is lifted for each connection and put back.
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the plan names net $net_name, which the database lacks"
  }
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach touched_net [list $old $net] {
    if {$touched_net ne "NULL"} {
      lappend marks $touched_net [$touched_net isDoNotTouch]
      $touched_net setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

# nothing placed may differ
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$after ne $places} {
  error "the cells or their places changed"
}

set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "the plan touches special net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "ECO 2.1: [llength $new_nets] nets added, [llength $connections] connections made, $unwired nets unwired,\
  [llength $places] cells unchanged"

file mkdir $out
set handle [open $out/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

write_db $out/eco21_applied.odb
write_def $out/eco21_applied.def
