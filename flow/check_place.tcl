set failures 0
proc fail {message} {
  global failures
  puts "check_place: FAIL $message"
  incr failures
}

# QUERIES
# A query in the SDC that finds nothing fails, unless it is written with -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    if {[catch {::unchecked_COMMAND {*}$args} found]} {
      fail "COMMAND $args stops with: $found"
      return {}
    }
    if {![llength $found] && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}

foreach library $::env(CHE_LIBS) {
  read_liberty $library
}
read_db $::env(CHE_ODB)
read_sdc $::env(CHE_SDC)
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
estimate_parasitics -placement
puts "check_place: $::env(CHE_SDC) on $::env(CHE_ODB)"

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, so in shift the flops
# behind the gates would look unclocked. For this check only, scan_en's value is set on the scan
# flops' SE pins alone and the gates' SE pins are released.
set scan_enable [sta::find_pin scan_en]
if {[sta::pin_case_logic_value $scan_enable] eq "1"} {
  set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  set flop_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_pins
  set_case_analysis 0 $gate_pins
  puts "check_place: [llength $gate_pins] clock gate SE pins released"
}

# TIMING SET-UP
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  puts $report
  fail "check_setup reports problems"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R180 MX}} {
    fail "macro $name is turned [$inst getOrient], not S or FS"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {![llength $macros]} {
  fail "no macros"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# The platform gives M8 and M9 no resistance, which the grid check needs. Cells are not legalized
# before detailed placement, so the grid itself is checked and only the macros and taps on it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: passed"
