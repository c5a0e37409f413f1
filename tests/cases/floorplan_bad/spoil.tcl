# A placed database with three faults: a macro turned N, a north pin moved to the south edge, and
# one chain cut short.
read_db $::env(CHE_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set pin [lindex [[$block findBTerm {ms_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 288

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    break
  }
}

write_db $::env(CHE_SPOILED)
