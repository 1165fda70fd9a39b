# Routed nets held while the detailed router works on others
# The detailed router rips up and routes again ordinary nets near its work (200 of 2,236 kept clock nets
# in run eco-08). It reads a special net as fixed shapes, so each held net is made special for the time,
# with its wires, vias and wire patches copied as special wires. Without the patches (the short
# rectangles that mend minimum area at via pads) the router routed beside them as if they were not
# there: the 6 spacing faults of run signoff-08 (run layers-02).
namespace eval ::amc {}

proc ::amc::wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Patches of the routed wires: the detailed router mends short via pads (minimum area) with rectangles
# that it stores in the wire, and Tcl has no reader for those, so they are read from a DEF of the same
# database. Returns a dict of net name to {layer x0 y0 x1 y1} boxes. Every RECT line must parse.
proc ::amc::def_patches {def} {
  set tech [ord::get_db_tech]
  set patches [dict create]
  set stream [open $def]
  set in_nets 0
  set name ""
  set count 0
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
      set name $net_name
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {^\s*(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
        $line -> layer_name x y dx0 dy0 dx1 dy1]} {
      close $stream
      utl::error FLW 22 "Patches: cannot read this line of $def: $line"
    }
    set layer [$tech findLayer $layer_name]
    dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    incr count
  }
  close $stream
  if {!$in_nets} {
    utl::error FLW 23 "Patches: $def has no NETS section"
  }
  utl::report "Patches: $count wire patches on [dict size $patches] nets read from $def"
  return $patches
}

proc ::amc::pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Returns the held nets with their pins, shapes and guides, for ::amc::restore_nets. The router stops on
# a special net's guides (DRT-0218, since it gives special nets no pins to reach), so they are kept aside.
proc ::amc::hold_nets {nets {patches {}}} {
  set held [dict create]
  foreach net $nets {
    set shapes [::amc::wire_shapes $net]
    if {![llength $shapes]} {
      continue
    }
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]}]
    dict set held $net [list [::amc::pin_boxes $net] $shapes $guides]
    $net clearGuides
    $net setSpecial
    set copy [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $copy $via $x $y COREWIRE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        # Direction 1 is horizontal and 2 vertical, so that the router reads the box as drawn.
        odb::dbSBox_create $copy $layer $x0 $y0 $x1 $y1 COREWIRE [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
      }
    }
    # The wire's patches, which the path walk above does not return (run layers-02)
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $copy $layer $x0 $y0 $x1 $y1 COREWIRE [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
      }
    }
  }
  return $held
}

# Held nets back to ordinary wiring. The router's write-back drops every wire that it did not route,
# special nets' too, so each held net takes its wire again from the database in the file source, which
# must hold the same nets on the same pins. Any held net whose pins moved or whose wire differs from
# the one held is an error.
proc ::amc::restore_nets {held source} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $source
  set source_block [[$other getChip] getBlock]
  set block [ord::get_db_block]
  set source_vias [lmap via [$source_block getVias] {$via getName}]
  set vias [lmap via [$block getVias] {$via getName}]
  if {[lrange $vias 0 [expr {[llength $source_vias] - 1}]] ne $source_vias} {
    utl::error FLW 4 "Hold: the block vias of $source are not those of the design"
  }
  set changed {}
  dict for {net kept} $held {
    lassign $kept pins shapes guides
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set source_net [$source_block findNet [$net getName]]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      lappend changed [$net getName]
      continue
    }
    [odb::dbWire_create $net] append [$source_net getWire]
    if {[::amc::pin_boxes $net] ne $pins || [::amc::wire_shapes $net] ne $shapes} {
      lappend changed [$net getName]
    }
  }
  odb::dbDatabase_destroy $other
  if {[llength $changed]} {
    puts "Hold: not restored as held: [join [lrange $changed 0 9]]"
    utl::error FLW 1 "[llength $changed] of [dict size $held] held nets could not be restored as held"
  }
  utl::report "Hold: [dict size $held] held nets restored unchanged from $source"
}
