# Run by make eco-layout through the flow's 'run' target in the variant eco, on the frozen final
# database of the variant base. It writes the routed database 6_0_response_routed.odb, which
# eco/response_restore.tcl completes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc eco_connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

proc eco_new_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setOrient R0
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

# The global router follows every net that changes from here on, and the fillers give way to the
# new cells until they are placed again after routing.
remove_fillers
global_route -start_incremental

# FROZEN CELLS
# The pin's net has only its input buffer on it, and the logic reads the buffer's output.
set pin_net [[$block findBTerm hresetn] getNet]
set loads [lmap iterm [$pin_net getITerms] {$iterm getInst}]
if {[llength $loads] != 1} {
  error "eco: hresetn drives [llength $loads] cells, not its input buffer alone"
}
set reset_net [eco_net [lindex $loads 0] Y]

# Each response flop, its replacement from the resynthesized netlist, and the pin that the reset
# drives. A low SETN makes the stored value 1 and a low RESETN makes it 0, and both outputs leave
# the flop through QN and an inverter.
set flops {
  {u_regbank.hreadyout$_SDFFE_PN1P_} {u_regbank.hreadyout$_DFFE_PN1P_} SETN RESETN
  {u_regbank.hresp$_SDFFE_PN0P_} {u_regbank.hresp$_DFFE_PN0P_} RESETN SETN
}

set touched [dict create]
set old_flop_places [dict create]
dict set touched [$reset_net getName] $reset_net
set old_cells {}
foreach {old_name new_name reset_pin tied_pin} $flops {
  set old [$block findInst $old_name]
  if {$old eq "NULL"} {
    error "eco: no instance $old_name"
  }
  if {[[$old getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    error "eco: $old_name is [[$old getMaster] getName]"
  }
  lappend old_cells $old
}

# SHARED CELLS
# The scan enable is the one net on both flops' SE pins. The new flops have no scan input, so a
# mux ahead of each keeps it on its chain, and scan_en selects between the chain and the function.
set scan_enable [eco_net [lindex $old_cells 0] SE]
if {[eco_net [lindex $old_cells 1] SE] ne $scan_enable} {
  error "eco: the two response flops have different scan enables"
}
set first [lindex $old_cells 0]
lassign [$first getLocation] x0 y0
set tie_net [eco_new_net eco_tie_high]
set tie [eco_new_inst TIEHIx1_ASAP7_75t_R eco_tie $x0 $y0]
eco_connect $tie [list H $tie_net]
set scan_enable_n [eco_new_net eco_scan_enable_n]
set inverter [eco_new_inst INVx1_ASAP7_75t_R eco_scan_enable_inverter $x0 $y0]
eco_connect $inverter [list A $scan_enable Y $scan_enable_n]
set added [list $tie $inverter]

# RESPONSE FLOPS
foreach {old_name new_name reset_pin tied_pin} $flops old $old_cells {
  set clock [eco_net $old CLK]
  set function [eco_net $old D]
  set chain [eco_net $old SI]
  set output [eco_net $old QN]
  lassign [$old getLocation] x y

  # The pin leaves the next-state gate, whose input on it is tied high, so the gate gives the
  # next state of the resynthesized netlist.
  set gate [eco_driver $function]
  set moved 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $reset_net} {
      $iterm connect $tie_net
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco: [$gate getName] has $moved inputs on [$reset_net getName]"
  }

  set base [lindex [split $new_name {.$}] 1]
  set next [eco_new_net eco_${base}_next]
  set mux [eco_new_inst AO22x1_ASAP7_75t_R eco_${base}_scan_mux $x $y]
  eco_connect $mux [list A1 $scan_enable A2 $chain B1 $scan_enable_n B2 $function Y $next]

  dict set old_flop_places $new_name [list $x $y]
  odb::dbInst_destroy $old
  set flop [eco_new_inst DFFASRHQNx1_ASAP7_75t_L $new_name $x $y]
  eco_connect $flop [list CLK $clock D $next QN $output $reset_pin $reset_net $tied_pin $tie_net]
  lappend added $mux $flop
  puts "eco: $old_name replaced by $new_name, $reset_pin on [$reset_net getName], next-state gate [$gate getName]"
}

# STAGE NETS
# Every net on a new cell, and the reset net, lose their wires and are routed again, so that the
# places below are judged against the wiring that stays.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net $name routed again"
}

# PLACES
# A new cell goes on free sites where no wire of a net outside the stage comes near its own M1 and
# M2 shapes. The new flop has M2 shapes on each of the six M2 tracks inside its row, which the scan
# flop that stood there has not, so a frozen M2 wire across its site would have to be routed again.
# The router's checker then judges the new cells against the wiring that stays, and a place that
# it marks is left for the next one. Every other cell stays where it is.
source [file join [file dirname [info script]] response_places.tcl]
set margin [expr {15 * $dbu}]
lassign [[lindex $old_cells 0] getLocation] rx ry
set window [list [expr {$rx - $margin}] [expr {$ry - $margin}] [expr {$rx + $margin}] [expr {$ry + $margin}]]
set foreign [eco_foreign_shapes $block $window [dict values $touched]]
set occupied [eco_occupied $block $window $added]
set rows [eco_rows $block $window]
puts "eco: [dict get $foreign count] M1 and M2 shapes of other nets, [dict get $occupied count] cells and [llength $rows] rows within 15 um"
set places [eco_place $block $added $old_flop_places $rows $occupied $foreign $window \
  $::env(REPORTS_DIR)/6_0_response_places_drc.rpt]
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# CHE_ECO_PLACES_ONLY=1 ends the stage here, for make eco-places-bad.
if {[info exists ::env(CHE_ECO_PLACES_ONLY)] && $::env(CHE_ECO_PLACES_ONLY)} {
  puts "eco: places only, no routing"
  exit 0
}

# ROUTING
# The router's steps are those of the timing ECO (flow/eco_apply.tcl), with its clip.
global_route -end_incremental -verbose
puts "eco: [llength $added] cells added, [llength $old_cells] removed, [dict size $touched] nets to route again"

# ROUNDS
# Each round routes the twelve nets in a process of its own (eco/response_route.tcl), with every
# other routed net held. The router's checker then judges the new wiring over the twelve nets'
# extent (eco/response_places_check.tcl). A marker that names a stage net together with another
# net or a cell is a conflict; each other net in it stays plain in the next round, at most four.
set placed $::env(RESULTS_DIR)/6_0_response_placed.odb
write_db $placed
set names $::env(RESULTS_DIR)/6_0_response_stage.txt
set stream [open $names w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
set plain $::env(RESULTS_DIR)/6_0_response_plain.txt
file delete -force $plain
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set here [file dirname [file normalize [info script]]]
set frozen_odb $::env(RESULTS_DIR)/../base/6_final.odb
set routed_round {}
for {set round 1} {$round <= 4} {incr round} {
  set start [clock seconds]
  set routed_round $::env(RESULTS_DIR)/6_0_response_round$round.odb
  exec env CHE_ROUTE_IN=$placed CHE_ROUTE_OUT=$routed_round CHE_ROUTE_STAGE=$names \
    CHE_ROUTE_PLAIN=$plain CHE_ROUTE_FROZEN=$frozen_odb \
    CHE_ROUTE_DRC=$::env(REPORTS_DIR)/6_0_response_round${round}_drc.rpt \
    $openroad -no_init -threads $::env(NUM_CORES) -exit [file join $here response_route.tcl] >@ stdout 2>@ stderr
  # The checker's box: the stage's pins, 2 um round them.
  set xs {}
  set ys {}
  foreach net [dict values $touched] {
    foreach iterm [$net getITerms] {
      set pin_box [$iterm getBBox]
      lappend xs [$pin_box xMin] [$pin_box xMax]
      lappend ys [$pin_box yMin] [$pin_box yMax]
    }
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - 2 * $dbu}] [expr {[tcl::mathfunc::min {*}$ys] - 2 * $dbu}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 2 * $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + 2 * $dbu}]]
  set report $::env(REPORTS_DIR)/6_0_response_round${round}_check.rpt
  file delete -force $report
  exec env CHE_PLACES_ODB=$routed_round CHE_PLACES_BOX=$box CHE_PLACES_REPORT=$report \
    $openroad -no_init -threads 4 -exit [file join $here response_places_check.tcl] >@ stdout 2>@ stderr
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set conflicts 0
  set markers 0
  set stream [open $plain a]
  set type ""
  set sources {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      incr markers
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set ours 0
      set others 0
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && [dict exists $touched $name]} {
          incr ours
        } else {
          incr others
        }
      }
      if {$ours && $others} {
        incr conflicts
        puts "eco: round $round conflict: $type, $sources, ($x1, $y1) - ($x2, $y2) on $layer"
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $touched $name]} {
            puts $stream $name
          }
        }
      }
    }
  }
  close $stream
  puts "eco: round $round, [expr {[clock seconds] - $start}] s, $markers markers on the stage's wiring, $conflicts conflicts"
  if {$conflicts == 0} {
    break
  }
}
if {$conflicts} {
  error "eco: the stage's wiring still meets other nets after four rounds, see $report"
}
# The last round's routed database is the stage's.
file copy -force $routed_round $::env(RESULTS_DIR)/6_0_response_routed.odb
puts "eco: [format {%.1f x %.1f} [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]] um checked round the stage's pins"
