# ECO ON THE ROUTED DATABASE
# Run by make eco through the flow's 'run' target, so that the flow's variables, libraries and
# both corners are loaded as in its own stages. Reads the routed database with filler cells
# (5_route.odb), extracts it with the platform's extraction rules, and reads the parasitics for
# the slow and the fast corner.
#
# Each endpoint whose hold slack is under CHE_ECO_HOLD_MARGIN gets slower cells on its worst hold
# path by threshold-voltage swaps only (SLVT to LVT, LVT to RVT). The three flavours of a cell share
# one layout apart from the implant, so no cell moves and no wire changes: the routed database
# stays routed. A swap stays only if every path through the cell keeps CHE_ECO_SETUP_MARGIN of
# setup slack at the slow corner. Writes the swaps to 5_4_eco_swaps.txt, which flow/eco_apply.tcl
# applies to the routed database (5_4_eco.odb); with nothing to swap, the list is empty.
#
# An ECO that inserts buffers needs new routing. Incremental global routing, in a session of its
# own on the routed database, gave guides that made detailed routing rip up the whole design
# (1,075,319 violations at 30% of the first pass, 40 GB; run 11), so this stage does not insert.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set hold_margin $::env(CHE_ECO_HOLD_MARGIN)
set setup_margin $::env(CHE_ECO_SETUP_MARGIN)

define_process_corner -ext_model_index 0 X
proc che_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc che_slack {label} {
  puts "eco: $label"
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -format end -group_path_count 5 \
        -endpoint_path_count 1 -digits 1
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# The slower flavour of a master, or "" when it is already the slowest (RVT).
proc che_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc che_hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}

# Worst setup slack over the pins of an instance.
proc che_setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

che_extract 5_4_eco_before
che_slack before

# Each cell's master before the ECO, to list the swaps at the end.
array set original {}
foreach inst [$block getInsts] {
  set original([$inst getName]) [[$inst getMaster] getName]
}

# Endpoints under the hold margin, read before any edit, since path objects do not survive
# another timing query.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "eco: [llength $ends] endpoints under $hold_margin ps of hold slack"

set swaps 0
foreach end $ends {
  set before [che_hold_slack $end]
  # The cells on the worst hold path to the endpoint, from the endpoint back.
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    # Registers, clock gates and macros keep their flavour: the flops stay LVT (DONT_USE_CELLS).
    if {[regexp {^(DFF|SDF|ICG|fakeram)} [get_property [get_cells $inst] ref_name]]} continue
    set cells [linsert $cells 0 $inst]
  }
  foreach inst $cells {
    if {[che_hold_slack $end] >= $hold_margin} break
    while {1} {
      set master [get_property [get_cells $inst] ref_name]
      set slower [che_slower $master]
      if {$slower eq ""} break
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$slower] 0]
      set setup [che_setup_slack $inst]
      if {$setup < $setup_margin} {
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$master] 0]
        puts [format "eco: %s %s to %s kept back, setup %.1f ps" $inst $master $slower $setup]
        break
      }
      incr swaps
      puts [format "eco: %s %s to %s, %s hold %.1f ps, setup of the cell %.1f ps" $inst $master \
        $slower $end [che_hold_slack $end] $setup]
      if {[che_hold_slack $end] >= $hold_margin} break
    }
  }
  puts [format "eco: %s hold %.1f ps before, %.1f ps after" $end $before [che_hold_slack $end]]
}
puts "eco: $swaps threshold-voltage swaps"

# An endpoint still short after the swaps on its data path has its capturing register clocked
# later than the others. The clock buffers above it, from the leaf up, then go to a faster flavour
# (RVT to LVT, LVT to SLVT), which clocks their registers earlier. Each swap stays only if the
# endpoint gains, no other endpoint falls under the hold margin and the worst setup slack keeps
# the setup margin.
proc che_faster {master} {
  foreach {from to} {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$name] ne ""} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc che_short_ends {margin} {
  set names {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.001}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [lsort $names]
}

proc che_worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

set leaf_swaps 0
foreach end $ends {
  if {[che_hold_slack $end] >= $hold_margin} continue
  set inst [get_cells -of_objects [get_pins $end]]
  set pin [concat [get_pins -quiet [get_full_name $inst]/CLK] [get_pins -quiet [get_full_name $inst]/clk]]
  if {[llength $pin] != 1} {
    puts "eco: $end has no single clock pin"
    continue
  }
  # From the leaf buffer up the tree, three buffers at most.
  for {set level 0} {$level < 3} {incr level} {
    set before [che_hold_slack $end]
    if {$before >= $hold_margin} break
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} break
    set buffer [get_cells -of_objects $driver]
    set master [get_property $buffer ref_name]
    set faster [che_faster $master]
    if {$faster eq "" || ![string match BUF* $master]} {
      puts "eco: $end clock buffer [get_full_name $buffer] $master has no faster flavour"
      break
    }
    set short_before [che_short_ends $hold_margin]
    set setup_before [che_worst_setup]
    replace_cell $buffer [lindex [get_lib_cells */$faster] 0]
    set after [che_hold_slack $end]
    set short_after [che_short_ends $hold_margin]
    set setup_after [che_worst_setup]
    set new {}
    foreach name $short_after {
      if {[lsearch -exact $short_before $name] < 0} {
        lappend new $name
      }
    }
    if {$after <= $before || [llength $new] > 0
        || $setup_after < min($setup_before, $setup_margin)} {
      replace_cell $buffer [lindex [get_lib_cells */$master] 0]
      puts [format "eco: %s clock buffer %s to %s kept back: hold %.1f ps, %d new short endpoints, setup %.1f ps" \
        $end [get_full_name $buffer] $faster $after [llength $new] $setup_after]
      break
    }
    incr leaf_swaps
    puts [format "eco: %s clock buffer %s %s to %s, hold %.1f ps to %.1f ps, worst setup %.1f ps" $end \
      [get_full_name $buffer] $master $faster $before $after $setup_after]
    # The buffer's input, for the next level up.
    set pin [get_pins [get_full_name $buffer]/A]
  }
}
puts "eco: $leaf_swaps clock buffer swaps"

che_slack after

# The swaps go to a list that flow/eco_apply.tcl applies to the routed database in a session of
# its own: a database written after extraction carries the extracted wires, whose DEF then lost
# 21 M2 shapes in the GDS (run 11).
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
set listed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$original([$inst getName]) ne $master} {
    puts $stream "[$inst getName] $original([$inst getName]) $master"
    incr listed
  }
}
close $stream
puts "eco: $listed swaps listed"
