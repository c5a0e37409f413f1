# AFTER THE CLOCK TREE
# Each macro's clock pin is buffered from the tree at the depth of the leaf buffers near it, so
# that the macro is clocked with the registers around it. The SDC is then read again with the tree
# built, so that the port delays count from the mean clock arrival, and timing is repaired at both
# corners.
set block [ord::get_db_block]

proc che_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The net at the head of a clock net's tree: up through buffers and inverters to the net that a
# port drives.
proc che_root_of {net} {
  if {[info exists ::che_roots([$net getName])]} {
    return $::che_roots([$net getName])
  }
  set name [$net getName]
  set head $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$head getBTerms]] > 0} break
    set driver ""
    foreach iterm [$head getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    # Only through buffers and inverters: a clock gate starts a tree of its own.
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    set input [lindex $inputs 0]
    set head [$input getNet]
  }
  set ::che_roots($name) [$head getName]
  return [$head getName]
}

# Registers by the clock net that the tree builder started from: the leaf nets of each tree.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  if {$net eq "NULL"} continue
  lappend leaves [list $clk $net]
}

# Each macro gets a buffer of its own beside its clock pin, driven from the net that feeds the
# leaf buffer of the nearest register on its tree, so that it sits at the depth of the leaves.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CHE_MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $::che_macro_clocks {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [che_xy $iterm] mx my
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf clk net
    lassign [che_xy $clk] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      if {[che_root_of $net] ne $root_name} continue
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "cts: no register of $root_name found for $inst_name"
  }
  # The leaf net's driver, and the net at its input.
  set parent ""
  foreach driver [$best getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  if {$parent eq ""} {
    utl::error FLW 955 "cts: the leaf net [$best getName] has no buffer to branch from"
  }
  # Two um outside the macro's edge, beside the pin.
  set box [$inst getBBox]
  if {abs($mx - [$box xMin]) < abs($mx - [$box xMax])} {
    set bx [expr {$mx - 2 * $dbu}]
  } else {
    set bx [expr {$mx + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $master che_macro_clkbuf_$index]
  set net [odb::dbNet_create $block che_macro_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $bx $my
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "cts: %s clk by che_macro_clkbuf_%d from %s, at the depth of %s" \
    $inst_name $index [$parent getName] [$best getName]]
  incr index
}

global_connect

# TIMING WITH THE TREE
set ::clock_tree_built 1
source $::env(CHE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tree before repair, for analysis.
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_0_cts_tree.sdc
puts "cts: before repair"
report_tns
report_wns
report_worst_slack -min
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(CHE_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
puts "cts: after repair"
report_tns
report_wns
report_worst_slack -min
report_worst_slack -max
