foreach library $::env(CHE_LIBS) {
  read_liberty $library
}
read_db $::env(CHE_ODB)
read_sdc $::env(CHE_SDC)
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
estimate_parasitics -placement

puts "timing_by_unit: $::env(CHE_SDC) on $::env(CHE_ODB), slow corner, placement parasitics, ideal clocks"
report_wns
report_tns

# ENDPOINTS BY UNIT
# A unit is the first level of the flat instance name (u_coef_gen.op_1 belongs to u_coef_gen).
# Ports and flops that synthesis left at the top count as che. Endpoints within 50 ps of failing
# are listed too, so that a closed design still shows where its critical paths are.
set near 50
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near] {
  set path [$path_end path]
  set pin [$path pin]
  set endpoint [get_full_name $pin]
  set slack [sta::format_time [$path slack] 4]
  set name [string map {\\ ""} $endpoint]
  set unit che
  regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0 0.0 $slack $endpoint $pin]
  }
  lassign [dict get $units $unit] count failing total worst worst_endpoint worst_pin
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
    set worst_pin $pin
  }
  dict set units $unit [list $count $failing $total $worst $worst_endpoint $worst_pin]
}

set order [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 3]}]]
puts [format "%-16s %8s %8s %11s %10s  %s" unit "< ${near}ps" failing "tns (ps)" "worst (ps)" "worst endpoint"]
foreach entry $order {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] count failing total worst endpoint
  puts [format "%-16s %8d %8d %11.1f %10.1f  %s" $unit $count $failing $total $worst $endpoint]
}

# WORST PATH OF EACH UNIT
foreach entry $order {
  set unit [lindex $entry 0]
  puts "\ntiming_by_unit: worst path into $unit"
  report_checks -path_delay max -to [lindex [dict get $units $unit] 5] -fields {fanout cap slew} -digits 1
}
