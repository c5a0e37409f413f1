# One routing round of the ECO stage, run by eco/response.tcl in a process of its own, so that the
# router reads the design after every other net is held. It reads the placed database
# CHE_ROUTE_IN, in which the stage's nets have guides and no wires, holds every other routed net
# but those named in CHE_ROUTE_PLAIN (eco/response_hold.tcl), routes, gives the held nets their
# frozen wiring from CHE_ROUTE_FROZEN, and writes CHE_ROUTE_OUT.
set dir [file dirname [file normalize [info script]]]
read_db $::env(CHE_ROUTE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stream [open $::env(CHE_ROUTE_STAGE) r]
set stage [lmap name [split [string trim [read $stream]] "\n"] {$block findNet $name}]
close $stream
if {"NULL" in $stage || [llength $stage] != 12} {
  error "eco: the stage's net list names [llength $stage] nets, not 12 that exist"
}

# NEIGHBOURS
# A net that the router's checker, after an earlier round, marked against a stage wire stays
# plain in this round, with its frozen wiring, so that the router prices the rules that it does
# not price against held wiring (such as M2's corner spacing). The first step routes only the
# stage's nets; a later step may route such a neighbour again, which eco/response_restore.tcl
# would then find.
set plain {}
if {[file exists $::env(CHE_ROUTE_PLAIN)]} {
  set stream [open $::env(CHE_ROUTE_PLAIN) r]
  foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to leave plain"
    }
    lappend plain $net
  }
  close $stream
}
puts "eco: [llength $plain] neighbours left plain: [lmap net $plain {$net getName}]"

source [file join $dir response_hold.tcl]
set held [eco_hold_wires $block [concat $stage $plain]]

# The router's steps are those of the timing ECO (flow/eco_apply.tcl), with its clip.
set start [clock seconds]
set clip $::env(CHE_ECO_ROUTE_CLIP)
detailed_route -single_step_dr -output_drc $::env(CHE_ROUTE_DRC) -droute_end_iter 64 -verbose 1
# The first step routes only the unrouted nets, with violations priced high so that the new wires
# go round their neighbours rather than through them.
drt::step_dr $clip 0 8 32 32 32 0.95 3 1
for {set step 1} {[detailed_route_num_drvs] > 0 && $step <= 16} {incr step} {
  drt::step_dr $clip [expr {-(($step * 3) % $clip)}] 8 8 32 16 0.95 0 0
}
drt::step_end
set violations [detailed_route_num_drvs]
puts "eco: detailed routing [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} {
  error "eco: $violations routing violations remain"
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(CHE_ROUTE_FROZEN)
if {[$frozen_db getChip] eq "NULL"} {
  error "eco: cannot read the frozen database"
}
eco_release_wires $block $held [[$frozen_db getChip] getBlock]
set antenna [check_antennas -report_file [file rootname $::env(CHE_ROUTE_DRC)]_antenna.rpt]
if {$antenna} {
  error "eco: $antenna nets break the antenna rule"
}
write_db $::env(CHE_ROUTE_OUT)
