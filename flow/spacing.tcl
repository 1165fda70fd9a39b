# Spacing of newly routed nets to every other net's wires
# The detailed router reads held nets as special wiring and did not keep its spacing to some of their
# shapes (6 faults after the clock layer passes of run signoff-08, none reported by the router). This
# check measures, on each routing layer, the gap between every wire and via shape of the given nets and
# every wire and via shape of any other net, and reports each gap below the layer's spacing table (for
# the wider of the two shapes and their parallel run) or below the trunk rule's spacing where either net
# carries it. It reads wires, their patches, special wires and vias only: pins, obstructions, cut layers
# and end-of-line rules are not checked.
namespace eval ::amc {}
source [file join [file dirname [info script]] hold.tcl]

# Routing-layer boxes of a via placed at x y: {layer x0 y0 x1 y1} each
proc ::amc::via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Routing-layer boxes of a net's wire and special wire: {layer x0 y0 x1 y1} each
proc ::amc::net_boxes {net {patches {}}} {
  set boxes {}
  if {[dict exists $patches [$net getName]]} {
    set boxes [dict get $patches [$net getName]]
  }
  foreach shape [::amc::wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      lappend boxes {*}[::amc::via_boxes $via $x $y]
    } else {
      lappend boxes [lrange $shape 1 5]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes {*}[::amc::via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The trunk rule's spacing of a net on a layer, or 0
proc ::amc::rule_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  return [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
}

# Faults between the nets in targets and all other nets of the block, as
# {target other layer gap_um required_um x_um y_um}; a gap of 0 is a short. patches are the wires'
# patch rectangles by net (::amc::def_patches), which the wire walk does not return.
proc ::amc::spacing_faults {targets {patches {}}} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [expr {5 * $units}]
  set reach [expr {round(0.5 * $units)}]
  set index [dict create]
  set target_names [dict create]
  foreach net $targets {
    dict set target_names [$net getName] 1
    foreach box [::amc::net_boxes $net $patches] {
      lassign $box layer x0 y0 x1 y1
      set entry [list $net {*}$box]
      for {set cx [expr {($x0 - $reach) / $cell}]} {$cx <= ($x1 + $reach) / $cell} {incr cx} {
        for {set cy [expr {($y0 - $reach) / $cell}]} {$cy <= ($y1 + $reach) / $cell} {incr cy} {
          dict lappend index [$layer getName],$cx,$cy $entry
        }
      }
    }
  }
  set faults {}
  set seen [dict create]
  foreach other [$block getNets] {
    set other_name [$other getName]
    foreach box [::amc::net_boxes $other $patches] {
      lassign $box layer bx0 by0 bx1 by1
      set layer_name [$layer getName]
      for {set cx [expr {$bx0 / $cell}]} {$cx <= $bx1 / $cell} {incr cx} {
        for {set cy [expr {$by0 / $cell}]} {$cy <= $by1 / $cell} {incr cy} {
          if {![dict exists $index $layer_name,$cx,$cy]} {
            continue
          }
          foreach entry [dict get $index $layer_name,$cx,$cy] {
            lassign $entry net tlayer x0 y0 x1 y1
            if {$net eq $other} {
              continue
            }
            set dx [expr {max(0, max($x0, $bx0) - min($x1, $bx1))}]
            set dy [expr {max(0, max($y0, $by0) - min($y1, $by1))}]
            if {$dx > $reach || $dy > $reach} {
              continue
            }
            # Parallel run: the overlap of the two boxes across the gap
            set run [expr {$dx > 0 && $dy == 0 ? min($y1, $by1) - max($y0, $by0) : \
              ($dy > 0 && $dx == 0 ? min($x1, $bx1) - max($x0, $bx0) : 0)}]
            set width [expr {max(min($x1 - $x0, $y1 - $y0), min($bx1 - $bx0, $by1 - $by0))}]
            set required [expr {max([$layer getSpacing $width $run], [::amc::rule_spacing $net $layer], \
              [::amc::rule_spacing $other $layer])}]
            set gap [expr {hypot($dx, $dy)}]
            if {$gap < $required} {
              set key [lsort [list [$net getName] $other_name]],$layer_name
              if {[dict exists $seen $key]} {
                continue
              }
              dict set seen $key 1
              lappend faults [list [$net getName] $other_name $layer_name [expr {$gap / double($units)}] \
                [expr {$required / double($units)}] [expr {(max($x0, $bx0) + min($x1, $bx1)) / 2.0 / $units}] \
                [expr {(max($y0, $by0) + min($y1, $by1)) / 2.0 / $units}]]
            }
          }
        }
      }
    }
  }
  return $faults
}
