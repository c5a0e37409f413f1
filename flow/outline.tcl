# OUTLINE
# Until the RTL is frozen the outline follows the netlist. The core holds the cells as they will be
# after the scan swap and the macros' LEF footprints at the target utilization, and the die is 2:1.
# A die and core given in the configuration take precedence.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA) from the configuration"
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_\w+$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "outline: no scan twin for [$master getName]"
    }
    set swap_area [expr {$swap_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

set utilization $::env(CHE_UTILIZATION)
set core_area [expr {($cell_area + $swap_area + $macro_area) / $utilization}]

# The margin is a whole number of rows and sites, and it puts the flipped macros' M4 pins on tracks.
set margin 3.24
set height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_area))) / 4.0}]
set row 0.27
set height [expr {$row * round($height / $row)}]
set width [expr {2.0 * $height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "outline: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $swap_area $macro_area]
puts [format "outline: core %.1f um2 at %.0f%%, die %s, core %s" $core_area [expr {100 * $utilization}] $::env(DIE_AREA) $::env(CORE_AREA)]
