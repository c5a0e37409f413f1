foreach library $::env(CHE_LIBS) {
  read_liberty $library
}
read_db $::env(CHE_ODB)
read_sdc $::env(CHE_SDC)
source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# BEFORE
estimate_parasitics -placement
puts "repair_setup: before"
report_wns
report_tns

# SETUP REPAIR
# Only setup is repaired here. Hold waits for the clock tree, because ideal clocks give no skew to
# repair against.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# LEGALIZATION
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
check_placement -verbose

# AFTER
estimate_parasitics -placement
puts "repair_setup: after"
report_wns
report_tns
report_worst_slack -min
report_design_area

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "repair_setup: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $::env(CHE_REPAIRED)
