# LVT and RVT cells are swapped to their SLVT twins, same footprint, until 30% of the cells are SLVT.
read_db $::env(CHE_ODB)
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set wanted [expr {int(0.30 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
}
puts "spoil: $slvt of [llength $cells] cells are SLVT"
write_db $::env(CHE_SPOILED)
