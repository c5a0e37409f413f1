# Second step of the ECO stage (eco/response.tcl wrote the routed database). It gives the frozen
# wiring back to any net outside the stage whose wiring differs from the frozen database (the
# routing step holds those nets, so none should), fills and connects supplies.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_response_routed.odb ../base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added [lmap name {eco_tie eco_scan_enable_inverter eco_hreadyout_scan_mux eco_hresp_scan_mux
  {u_regbank.hreadyout$_DFFE_PN1P_} {u_regbank.hresp$_DFFE_PN0P_}} {$block findInst $name}]
if {"NULL" in $added} {
  error "eco: the routed database lacks a new cell"
}
# The nets of the stage: those on the new cells, and the output of the hresetn input buffer.
set pin_net [[$block findBTerm hresetn] getNet]
set reset_net [[[lindex [$pin_net getITerms] 0] getInst] findITerm Y]
set touched [dict create]
dict set touched [[$reset_net getNet] getName] [$reset_net getNet]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[dict size $touched] != 12} {
  error "eco: [dict size $touched] nets on the new cells and the reset buffer, not 12"
}

# FROZEN WIRES
# Without held wiring, the router's repair passes also rerouted nets that the edit does not touch,
# the clock trunks among them, where its own checker sees markers at its tiles' edges that the
# sign-off check of the frozen layout does not. Every such net gets its frozen wiring back from the
# frozen database. A net whose frozen wiring then meets the new wiring near the new cells takes the
# router's wiring again.
proc eco_same_wire {wire frozen} {
  if {[$wire count] != [$frozen count]} {
    return 0
  }
  for {set index 0} {$index < [$wire count]} {incr index} {
    if {[$wire getOpcode $index] != [$frozen getOpcode $index] || [$wire getData $index] != [$frozen getData $index]} {
      return 0
    }
  }
  return 1
}

proc eco_copy_wire {net source} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  [odb::dbWire_create $net] append $source
}

proc eco_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set margin [expr {15 * $dbu}]
set xs {}
set ys {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $window wx1 wy1 wx2 wy2

set frozen_block [eco_block $::env(RESULTS_DIR)/../base/6_final.odb]
set routed_block [eco_block $::env(RESULTS_DIR)/6_0_response_routed.odb]
set restored [dict create]
set near [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  set frozen_net [$frozen_block findNet [$net getName]]
  if {$frozen_net eq "NULL"} {
    error "eco: net [$net getName] is not in the frozen database"
  }
  set frozen_wire [$frozen_net getWire]
  if {$wire eq "NULL" && $frozen_wire eq "NULL"} continue
  if {$wire eq "NULL" || $frozen_wire eq "NULL"} {
    error "eco: net [$net getName] has a wire in only one of the two databases"
  }
  if {[eco_same_wire $wire $frozen_wire]} continue
  eco_copy_wire $net $frozen_wire
  dict set restored [$net getName] $net
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= $wx1 && $x <= $wx2 && $y >= $wy1 && $y <= $wy2} {
      dict set near [$net getName] 1
    }
  }
}
puts "eco: [dict size $restored] nets that the router changed given their frozen wiring back, [dict size $near] of them with a pin within 15 um of the new cells"

# A marker that names only nets of the stage, or only nets that kept their wiring, is the checker's
# own: the router ended without a violation, and the frozen layout passed the sign-off check. A
# marker that names a net given its frozen wiring back is a conflict with the new wiring.
proc eco_conflicts {window markers restored} {
  drt::check_drc -box $window -output_file $markers
  set stream [open $markers r]
  set report [read $stream]
  close $stream
  set names [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $restored $name]} {
        dict set names $name 1
      }
    }
  }
  puts "eco: [regexp -all -line {^violation type} $report] markers near the new cells, on [dict size $names] nets given their frozen wiring back"
  return [dict keys $names]
}

set markers $::env(REPORTS_DIR)/6_0_response_window_drc.rpt
set rerouted {}
foreach name [eco_conflicts $window $markers $restored] {
  eco_copy_wire [dict get $restored $name] [[$routed_block findNet $name] getWire]
  dict unset restored $name
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets keep the router's wiring: [lsort $rerouted]"
if {[llength $rerouted] && [llength [eco_conflicts $window $markers $restored]]} {
  error "eco: nets given their frozen wiring back still meet the new wiring, see $markers"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
