# Applies the ECO's list of threshold-voltage swaps (flow/eco.tcl) to the routed database, in a
# session that reads only the database. Each line names the instance, its master before the ECO
# and its master after; a line that does not match the database stops the stage.
read_db $::env(CHE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $::env(CHE_SWAPS) r]
set count 0
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_apply: $name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco_apply: no master $to"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name cannot take $to"
  }
  incr count
}
close $stream
puts "eco_apply: $count swaps"
write_db $::env(CHE_ECO_ODB)
