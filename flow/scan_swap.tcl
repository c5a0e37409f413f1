# SCAN SWAP
# Every flop becomes its LVT scan twin with the same name, place and connections. The twin's SE
# pin joins scan_en, and SI is looped back to the flop's own QN until the chains are stitched after
# global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_\w+$} $name -> edge drive]} {
    utl::error FLW 930 "scan swap: [$inst getName] is a $name, which has no scan twin"
  }
  lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_L]
}

set swapped 0
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "scan swap: $twin_name is not loaded"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
utl::info FLW 932 "scan swap: $swapped flops swapped to their scan twins"
