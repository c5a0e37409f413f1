# The leaf clock buffer with the most register clock pins becomes the weakest buffer that the flow
# may use (the x1p and xp sizes are not allowed).
read_db $::env(CHE_ODB)
set block [ord::get_db_block]

set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set leaf $inst
    set most $sinks
  }
}
if {$leaf eq ""} {
  utl::error FLW 961 "spoil: no buffer drives a register clock pin"
}

set weakest BUFx2_ASAP7_75t_R
set from [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster $weakest]
puts "spoil: leaf buffer [$leaf getName] $from to $weakest, $most register clock pins"
write_db $::env(CHE_SPOILED)
