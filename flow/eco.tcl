# ECO ON THE ROUTED DATABASE
# Run by make eco through the flow's 'run' target, so that the flow's variables, libraries and
# both corners are loaded as in its own stages. Reads the routed database with filler cells
# (5_route.odb), extracts it with the platform's extraction rules, reads the parasitics for the
# slow and the fast corner, and repairs what still misses: hold first (with CHE_ECO_HOLD_MARGIN),
# then setup. The fillers are taken out for the repair and put back after it. Only the nets whose
# pins changed or moved lose their wires, and global and detailed routing run again incrementally.
# Writes 5_4_eco.odb. With nothing to repair, the routed database is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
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
  report_check_types -max_slew -max_capacitance -violators
}

# Endpoints that repair_timing leaves short of the hold margin (RSZ-0064) get a chain of delay
# buffers in front of the pin, as many as the missing slack needs, when the pin's setup slack has
# room for them at the slow corner.
proc che_hold_chains {margin cell fast_delay slow_delay} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.01}] \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  # Path objects do not survive another timing query or an edit of the netlist: read them all
  # first.
  set ends {}
  foreach path $paths {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set added 0
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($margin - $slack) / $fast_delay))}]
    if {$setup ne "INF" && $setup < $count * $slow_delay + 10.0} {
      puts [format "eco: %s hold %.1f ps, setup %.1f ps: no room for %d buffers" $name $slack $setup $count]
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [lrange [$inst getLocation] 0 1]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    for {set i 0} {$i < $count} {incr i} {
      set index [incr ::che_eco_index]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name che_eco_hold_$index -net_name che_eco_hold_net_$index
      incr added
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps: %d buffers" $name $slack $setup $count]
  }
  puts "eco: $added delay buffers in chains"
  return $added
}
set ::che_eco_index 0

che_extract 5_4_eco_before
che_slack before

# Positions of every cell before the repair, to find the nets whose pins move.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
foreach round {1 2} {
  if {[che_hold_chains $hold_margin $::env(CHE_ECO_DELAY_CELL) 14.0 40.0] == 0} break
}
detailed_placement {*}$::env(CHE_DETAIL_PLACEMENT_ARGS)
check_placement -verbose

# Nets whose pins changed or moved: their wires go, so that routing puts them back.
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getLocation]
      && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set touched([$net getName]) $net
  }
}
set changed [array size touched]
puts "eco: $changed nets to route again"
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

che_extract 5_4_eco_after
che_slack after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
