# Places of the ECO's new cells (sourced by eco/response.tcl). A place is a run of free sites in a
# row, with the cell in the row's orientation, where no M1 or M2 shape of a net outside the stage
# comes within the spacing below of the cell's own M1 and M2 shapes (pins and obstructions). The
# router's checker then judges the new cells where they stand, and a place that it marks is not
# taken again.

set ::eco_places_dir [file dirname [file normalize [info script]]]

# Distances in database units (nm) from a cell's own shape to another net's shape: along a track,
# the end-to-end spacing of M2 (0.031 um); across it, less than one track's spacing (0.018 um), so
# that a wire on the neighbouring track is allowed and one on the same track is not.
set ::eco_clear_along 31
set ::eco_clear_across 10
# CHE_ECO_PLACES_CLEAR=0 leaves the shapes out of the choice, so that only the router's checker
# judges the places: make eco-places-bad runs so, to see the checker mark a place.
set ::eco_clear_shapes [expr {![info exists ::env(CHE_ECO_PLACES_CLEAR)] || $::env(CHE_ECO_PLACES_CLEAR)}]
# The foreign shapes and occupied sites are kept in bins of one row and one micron.
set ::eco_bin_x 1000

proc eco_bins {x1 y1 x2 y2 row_height} {
  set bins {}
  for {set by [expr {int(floor($y1 / double($row_height)))}]} {$by <= int(floor($y2 / double($row_height)))} {incr by} {
    for {set bx [expr {int(floor($x1 / double($::eco_bin_x)))}]} {$bx <= int(floor($x2 / double($::eco_bin_x)))} {incr bx} {
      lappend bins "$bx,$by"
    }
  }
  return $bins
}

proc eco_row_height {block} {
  return [[[lindex [$block getRows] 0] getSite] getHeight]
}

# M1 and M2 shapes of every routed net but the given ones, within the window, in bins.
proc eco_foreign_shapes {block window skip} {
  lassign $window wx1 wy1 wx2 wy2
  set height [eco_row_height $block]
  set skipped [dict create]
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  set bins [dict create]
  set count 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skipped [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} continue
        # A via's box is that of the layer that the path goes on to; it counts on each metal
        # layer of the via, since its enclosures there are about as large.
        if {[$shape isVia]} {
          set layers [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer [lsort -unique $layers] {
          if {$layer ni {M1 M2}} continue
          set item [list $layer $x1 $y1 $x2 $y2 [$net getName]]
          foreach bin [eco_bins [expr {$x1 - $::eco_clear_along}] [expr {$y1 - $::eco_clear_across}] \
                         [expr {$x2 + $::eco_clear_along}] [expr {$y2 + $::eco_clear_across}] $height] {
            dict lappend bins $bin $item
          }
          incr count
        }
      }
    }
  }
  dict set bins count $count
  return $bins
}

# The boxes of placed cells within the window, other than the given ones, in bins.
proc eco_occupied {block window skip} {
  lassign $window wx1 wy1 wx2 wy2
  set height [eco_row_height $block]
  set bins [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {$inst in $skip} continue
    set box [$inst getBBox]
    if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} continue
    eco_occupy bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $height
    incr count
  }
  dict set bins count $count
  return $bins
}

proc eco_occupy {bins_name box height} {
  upvar $bins_name bins
  lassign $box x1 y1 x2 y2
  foreach bin [eco_bins $x1 $y1 [expr {$x2 - 1}] [expr {$y2 - 1}] $height] {
    dict lappend bins $bin $box
  }
}

# Rows that cross the window: origin, orientation, site count, site pitch and row height.
proc eco_rows {block window} {
  lassign $window wx1 wy1 wx2 wy2
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    set height [[$row getSite] getHeight]
    if {$y + $height <= $wy1 || $y >= $wy2 || $x + $pitch * $count <= $wx1 || $x >= $wx2} continue
    lappend rows [list $x $y [$row getOrient] $count $pitch $height]
  }
  return $rows
}

# The master's M1 and M2 shapes, pins and obstructions, relative to its origin.
set ::eco_master_shapes [dict create]
proc eco_master_shapes {master} {
  if {[dict exists $::eco_master_shapes [$master getName]]} {
    return [dict get $::eco_master_shapes [$master getName]]
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M1 M2}} {
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ::eco_master_shapes [$master getName] $shapes
  return $shapes
}

# Whether the master fits on free sites at x in the row, and no foreign shape comes near its own.
proc eco_free {master x row occupied foreign} {
  lassign $row rx ry orient count pitch height
  set width [$master getWidth]
  set cell_height [$master getHeight]
  if {$x < $rx || $x + $width > $rx + $count * $pitch} {
    return 0
  }
  foreach bin [eco_bins $x $ry [expr {$x + $width - 1}] [expr {$ry + $cell_height - 1}] $height] {
    if {![dict exists $occupied $bin]} continue
    foreach box [dict get $occupied $bin] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x + $width && $x2 > $x && $y1 < $ry + $cell_height && $y2 > $ry} {
        return 0
      }
    }
  }
  if {!$::eco_clear_shapes} {
    return 1
  }
  foreach shape [eco_master_shapes $master] {
    lassign $shape layer sx1 sy1 sx2 sy2
    set x1 [expr {$x + $sx1}]
    set x2 [expr {$x + $sx2}]
    if {$orient eq "R0"} {
      set y1 [expr {$ry + $sy1}]
      set y2 [expr {$ry + $sy2}]
    } elseif {$orient eq "MX"} {
      set y1 [expr {$ry + $cell_height - $sy2}]
      set y2 [expr {$ry + $cell_height - $sy1}]
    } else {
      error "eco: row orientation $orient"
    }
    foreach bin [eco_bins $x1 $y1 $x2 $y2 $height] {
      if {![dict exists $foreign $bin]} continue
      foreach item [dict get $foreign $bin] {
        lassign $item other ox1 oy1 ox2 oy2
        if {$other eq $layer && $ox1 < $x2 + $::eco_clear_along && $ox2 > $x1 - $::eco_clear_along &&
            $oy1 < $y2 + $::eco_clear_across && $oy2 > $y1 - $::eco_clear_across} {
          return 0
        }
      }
    }
  }
  return 1
}

# The nearest free and clear place to (x, y) for the master, by the distance between lower-left
# corners, then lowest and leftmost; places in the list rejected are left out.
proc eco_nearest {master x y rows occupied foreign window rejected} {
  lassign $window wx1 wy1 wx2 wy2
  set candidates {}
  foreach row $rows {
    lassign $row rx ry orient count pitch
    set first [expr {max(0, int(ceil(($wx1 - $rx) / double($pitch))))}]
    set last [expr {min($count - 1, int(floor(($wx2 - $rx) / double($pitch))))}]
    for {set site $first} {$site <= $last} {incr site} {
      set sx [expr {$rx + $site * $pitch}]
      lappend candidates [list [expr {abs($sx - $x) + abs($ry - $y)}] $ry $sx $row]
    }
  }
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
    lassign $candidate distance sy sx row
    if {[lsearch -exact $rejected [list [$master getName] $sx $sy]] >= 0} continue
    if {[eco_free $master $sx $row $occupied $foreign]} {
      return [list $sx $sy [lindex $row 2] $distance $row]
    }
  }
  error "eco: no free and clear place for [$master getName] within the window"
}

# Places in order: each entry is an instance and the point that it goes nearest to, given as a
# point or as the names of instances already placed (their mean lower-left corner). Returns the
# places and their summed distance.
proc eco_greedy {block plan rows occupied foreign window rejected} {
  set places [dict create]
  set total 0
  foreach {inst reference} $plan {
    if {[llength $reference] == 2 && [string is integer [lindex $reference 0]]} {
      lassign $reference x y
    } else {
      set x 0
      set y 0
      foreach name $reference {
        lassign [dict get $places $name] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $reference]}]
      set y [expr {$y / [llength $reference]}]
    }
    set master [$inst getMaster]
    lassign [eco_nearest $master $x $y $rows $occupied $foreign $window $rejected] px py orient distance row
    dict set places [$inst getName] [list $px $py $orient]
    eco_occupy occupied [list $px $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]] \
      [lindex $row 5]
    set total [expr {$total + $distance}]
  }
  return [list $places $total]
}

# Places the new cells: the flops first, each nearest its old place, then each flop's scan mux
# nearest its flop, then the shared inverter and tie cell nearest the two flops; of the two orders
# of the flops, the one with the smaller summed distance of all six cells. The router's checker judges them, and marked places are left for others, at most
# eight times.
proc eco_place {block added old_places rows occupied foreign window report} {
  set dbu [$block getDbUnitsPerMicron]
  set flops [dict keys $old_places]
  if {[llength $flops] != 2} {
    error "eco: [llength $flops] flops to place, not 2"
  }
  set by_name [dict create]
  foreach inst $added {
    dict set by_name [$inst getName] $inst
  }
  set rejected {}
  for {set round 1} {$round <= 8} {incr round} {
    set best {}
    foreach order [list $flops [lreverse $flops]] {
      set plan {}
      foreach name $order {
        lappend plan [dict get $by_name $name] [dict get $old_places $name]
      }
      foreach name $flops {
        set base [lindex [split $name {.$}] 1]
        lappend plan [dict get $by_name eco_${base}_scan_mux] [list $name]
      }
      lappend plan [dict get $by_name eco_scan_enable_inverter] $flops [dict get $by_name eco_tie] $flops
      set result [eco_greedy $block $plan $rows $occupied $foreign $window $rejected]
      if {$best eq {} || [lindex $result 1] < [lindex $best 1]} {
        set best $result
      }
    }
    lassign $best places total
    set xs {}
    set ys {}
    dict for {name place} $places {
      lassign $place x y orient
      set inst [dict get $by_name $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set margin [expr {2 * $dbu}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    # The checker runs in a process of its own: in this session the router would keep the design
    # that it reads now, and route from it after the other nets are held.
    set placed [file rootname $report].odb
    write_db $placed
    file delete -force $report
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec env CHE_PLACES_ODB=$placed CHE_PLACES_BOX=$box CHE_PLACES_REPORT=$report \
      $openroad -no_init -threads 4 -exit [file join $::eco_places_dir response_places_check.tcl] \
      >@ stdout 2>@ stderr
    file delete -force $placed
    set stream [open $report r]
    set text [read $stream]
    close $stream
    set marked [dict create]
    set markers 0
    foreach line [split $text "\n"] {
      if {[regexp {^\s*violation type} $line]} {
        incr markers
      }
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source $sources {
        if {[regexp {^inst:(.+)$} $source -> name] && [dict exists $places $name]} {
          dict set marked $name 1
        }
      }
    }
    puts "eco: places round $round, summed distance [format %.3f [expr {$total / double($dbu)}]] um,\
      $markers markers near the new cells, [dict size $marked] new cells marked"
    if {[dict size $marked] == 0} {
      return $places
    }
    foreach name [dict keys $marked] {
      lassign [dict get $places $name] x y
      lappend rejected [list [[[dict get $by_name $name] getMaster] getName] $x $y]
      puts "eco: $name marked at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
  }
  error "eco: the router's checker marks new cells on every place tried, see $report"
}
