# LAYOUT AND PARASITICS
source flow/signoff_libraries.tcl
read_verilog $::env(CHE_NETLIST)
link_design che
read_spef $::env(CHE_SPEF)

# CONSTRAINTS
# The shift mode as signed off, with scan_en timed against both clocks.
set ::clock_tree_built 1
source constraints/che_shift.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# PATHS FROM SCAN_EN
set enable [get_ports scan_en]
set corner $::env(CHE_CORNER)
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -from $enable -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set worst {}
  set pins 0
  foreach end $ends {
    incr pins
    lappend worst [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_full_name [$end target_clk]]]
  }
  set worst [lsort -real -index 0 $worst]
  puts [format "scan_en %s %s: %d endpoints, worst slack %.1f ps" $check $corner $pins [lindex $worst 0 0]]
  foreach entry [lrange $worst 0 9] {
    lassign $entry slack pin clock
    puts [format "scan_en %s %s: %8.1f ps  %-7s %s" $check $corner $slack $clock $pin]
  }
}
report_checks -from $enable -path_delay min -format full_clock_expanded -digits 1
