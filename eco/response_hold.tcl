# Held wiring for the ECO's detailed routing (sourced by eco/response.tcl). The router's repair
# passes also reroute nets that the edit does not touch, and the stage's nets then take tracks that
# those nets' frozen wiring needs. While the stage's nets are routed, every other routed net is
# made special, with its frozen shapes as special wires, so that the router sees them as fixed
# shapes that it may neither move nor rip up. After routing, each such net is plain again and gets
# its wiring back from the frozen database.

# The lower-left corner of a via's outline (all its layers), relative to the via's origin. A wire's
# via shape has that outline, moved to the via's place.
proc eco_via_corner {via} {
  set xs {}
  set ys {}
  foreach box [$via getBoxes] {
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} {
    error "eco: via [$via getName] has no shapes"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
}

# Makes every routed net but the given ones special, its wire replaced by special wires of the
# same shapes. Returns the names of the held nets.
set ::eco_held_pins [dict create]
proc eco_hold_wires {block skip} {
  set skipped [dict create]
  foreach net $skip {
    dict set skipped [$net getName] 1
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  set ports 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skipped [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # A port's net stays plain: the router's last step stops on a port of a special net, which has
    # no access point (DRT-0300). eco/response_restore.tcl gives such a net its frozen wiring back
    # if the router changed it.
    if {[llength [$net getBTerms]]} {
      incr ports
      continue
    }
    set items {}
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [eco_via_corner $via] bx1 by1
          lappend items [list via $via [expr {[$shape xMin] - $bx1}] [expr {[$shape yMin] - $by1}]]
          lappend boxes [list V [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          lappend items [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    odb::dbWire_destroy $wire
    # The router stops on a guide of a net that it does not route (DRT-0218), and no later step
    # reads a routed net's guides, so they go.
    $net clearGuides
    $net setSpecial
    # The net's cell pins leave it while the router runs: its last step cannot write access points
    # for pins of a special net (it stops with a crash in dbITerm::setAccessPoint).
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    dict set ::eco_held_pins [$net getName] $pins
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr shapes
    }
    # The special wires must have the wire's shapes, each once.
    set copies {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend copies [list V [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } else {
        lappend copies [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    if {[lsort $copies] ne [lsort $boxes]} {
      error "eco: the special wiring of [$net getName] differs from its wire"
    }
    lappend held [$net getName]
  }
  puts "eco: [llength $held] nets held as special wiring ($shapes shapes) while the stage's nets are routed, $ports port nets not held"
  return $held
}

# Makes the held nets plain again, each with its wiring from the frozen block.
proc eco_release_wires {block held frozen_block} {
  set wired 0
  foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: held net $name is gone"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [dict get $::eco_held_pins $name] {
      $iterm connect $net
    }
    # The router's last step writes a wire for a net that it only read; the frozen one replaces it.
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
    set frozen_net [$frozen_block findNet $name]
    if {$frozen_net eq "NULL" || [$frozen_net getWire] eq "NULL"} {
      error "eco: held net $name has no wire in the frozen database"
    }
    [odb::dbWire_create $net] append [$frozen_net getWire]
  }
  puts "eco: [llength $held] held nets plain again, with their frozen wiring ($wired had a wire from the router)"
}
