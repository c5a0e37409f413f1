set block [ord::get_db_block]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PIN ORDER
set edges {north {} south {} west {} east {}}
set stream [open $::env(CHE_PIN_ORDER)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set edge [lindex $line 0]
  if {![dict exists $edges $edge]} {
    utl::error FLW 910 "pin order: unknown edge '$edge'"
  }
  foreach item [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend edges $edge "$bus\[$bit\]"
      }
    } else {
      dict lappend edges $edge $item
    }
  }
}
close $stream

set listed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 911 "pin order: port [$bterm getName] has no place"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 912 "pin order: a port is listed twice"
}

# PINS
# North and south pins sit on M5 tracks and west and east pins on M4 tracks, spread evenly along
# the core's extent of the edge and centred on it.
proc place_edge {edge names} {
  if {![llength $names]} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set vertical [expr {$edge in {north south}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set track [[[ord::get_db] getTech] findLayer $layer]
  set pitch [microns [$track getPitch]]
  set offset 0.012 ;# first M4 and M5 track of the platform
  if {$vertical} {
    set low [microns [$core xMin]]
    set high [microns [$core xMax]]
  } else {
    set low [microns [$core yMin]]
    set high [microns [$core yMax]]
  }
  set count [llength $names]
  set spacing [expr {$pitch * floor(($high - $low) / $count / $pitch)}]
  if {$spacing < 2 * $pitch} {
    utl::error FLW 913 "pins: $count pins do not fit the $edge edge"
  }
  set start [expr {($low + $high - ($count - 1) * $spacing) / 2.0}]
  set start [expr {$offset + $pitch * round(($start - $offset) / $pitch)}]
  set length 0.288
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $spacing}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
    }
    set size [expr {$vertical ? [list 0.024 $length] : [list $length 0.024]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 914 [format "pins: %d on the %s edge at %.3f um" $count $edge $spacing]
}

dict for {edge names} $edges {
  place_edge $edge $names
}

# MACROS
# One row along the south edge of the core, in five pairs from west to east: sample bank 0, bank 1,
# decisions with coefficients, bank 2, bank 3. The west macro of a pair is turned S and the east one
# FS, so both pin edges face the pair's channel, and neighbouring pairs abut back to back.
set roles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_sample_mem[./]g_bank\[(\d)\][./]g_half\[(\d)\][./]u_sram[./]u_macro$} $name -> bank half]} {
    set role "bank$bank.$half"
  } elseif {[regexp {^u_(dec|coef)_mem[./]u_macro$} $name -> kind]} {
    set role $kind
  } else {
    utl::error FLW 920 "macros: fakeram_256x64 instance $name has no place in the row"
  }
  if {[dict exists $roles $role]} {
    utl::error FLW 921 "macros: two instances for $role"
  }
  dict set roles $role $inst
}
set pairs {{bank0.0 bank0.1} {bank1.0 bank1.1} {dec coef} {bank2.0 bank2.1} {bank3.0 bank3.1}}
foreach role [concat {*}$pairs] {
  if {![dict exists $roles $role]} {
    utl::error FLW 922 "macros: no fakeram_256x64 instance for $role"
  }
}

set master [[dict get $roles dec] getMaster]
set macro_width [microns [$master getWidth]]
set channel $::env(CHE_MACRO_CHANNEL)
set row_width [expr {5 * (2 * $macro_width + $channel)}]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
if {$row_width > $core_width} {
  utl::error FLW 923 [format "macros: the row of %.2f um does not fit the core width of %.2f um" $row_width $core_width]
}

set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set west [expr {[microns [$core xMin]] + ($core_width - $row_width) / 2.0}]
set west [expr {$site * round($west / $site)}]
set south [microns [$core yMin]]
set placed {}
foreach pair $pairs {
  lassign $pair west_role east_role
  set west_macro [dict get $roles $west_role]
  set east_macro [dict get $roles $east_role]
  place_macro -macro_name [$west_macro getName] -location [list $west $south] -orientation S
  place_macro -macro_name [$east_macro getName] -location [list [expr {$west + $macro_width + $channel}] $south] -orientation FS
  lappend placed $west_macro $east_macro
  set west [expr {$west + 2 * $macro_width + $channel}]
}

# The placer snaps each macro's pins to the tracks, so the row is checked as it now stands.
set previous ""
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    utl::error FLW 924 "macros: [$inst getName] is not on the core's south edge"
  }
  if {$previous ne ""} {
    set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
    if {$gap < 0 || $gap > $channel} {
      utl::error FLW 925 [format "macros: %.3f um between [$inst getName] and its west neighbour" $gap]
    }
  }
  set previous $box
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# A placement blockage over each pair's channel keeps placement from filling it with logic. The
# clock tree stage releases the channels, so that hold repair can put its buffers next to the
# macro inputs. The blockage stops 0.6 um short of the row ends, because the legalizer's row check
# fails on end cells under a blockage.
set inset [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.6) * [$block getDbUnitsPerMicron])}]
for {set index 0} {$index < [llength $placed]} {incr index 2} {
  set west_box [[lindex $placed $index] getBBox]
  set east_box [[lindex $placed [expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [expr {[$west_box xMax] + $inset}] [$west_box yMin] \
    [expr {[$east_box xMin] - $inset}] [$west_box yMax]
}
