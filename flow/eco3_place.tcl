# The ECO's cells that scripts/eco_place.py moves off shut-in sites, and the fill around them

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set repaired $::env(ECO_REPAIRED)
set moves $::env(ECO_MOVES)
set out $::env(ECO_OUT)

read_db $repaired
set block [ord::get_db_block]

set orients {N R0 S R180 FN MY FS MX}
set moved 0
set removed 0
set handle [open $moves]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    error "the moves name [lindex $fields 1], which the database lacks"
  }
  switch [lindex $fields 0] {
    remove {
      odb::dbInst_destroy $inst
      incr removed
    }
    move {
      lassign [lrange $fields 2 end] x y orient
      $inst setOrient [dict get $orients $orient]
      $inst setLocation $x $y
      incr moved
    }
    default { error "cannot read this line of $moves: $line" }
  }
}
close $handle
puts "ECO 3 place: moved $moved cells onto $removed fill cells' sites"

set fillers {}
foreach vt $platform_vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

write_db $out/eco3_moved.odb
write_def $out/eco3_moved.def
