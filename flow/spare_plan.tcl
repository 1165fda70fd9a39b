# Spare cell plan, shared by the spare stage and the checks that hold a database to it
source $::env(KIVIUQ_ROOT)/flow/setup.tcl

namespace eval ::amc {
  variable spare_prefix spare_

  # Cluster contents: kind, master, count
  variable spare_kinds {
    {nand2 sg13g2_nand2_1 2}
    {nor2 sg13g2_nor2_1 2}
    {inv sg13g2_inv_1 2}
    {buf sg13g2_buf_1 1}
    {mux2 sg13g2_mux2_1 1}
    {a21o sg13g2_a21o_1 1}
    {o21ai sg13g2_o21ai_1 1}
    {xor2 sg13g2_xor2_1 1}
    {delay sg13g2_dlygate4sd3_1 1}
    {flop sg13g2_sdfrbpq_1 1}
  }

  # Inputs tied high; every other input is tied low. A flop's reset is held inactive, and both NAND2
  # are held at a low output so that a fix can take one input and keep the other tied.
  variable spare_high_pins {flop/RESET_B nand2/A nand2/B}
  variable spare_tie_fanout 8

  # Grid pitch over the open bands, and the largest register-to-cluster distance along routable paths
  # (specification, section Floorplan)
  variable spare_pitch 140.0
  variable spare_reach 280.0

  # Cells of a cluster stand in two rows, centred on the cluster's point
  variable spare_rows 2
}

# Macro boxes of one row of the macro plan, in database units
proc ::amc::spare_row_boxes {row} {
  set boxes {}
  foreach entry $::amc::macro_plan {
    lassign $entry pattern master macro_row
    if {$macro_row eq $row} {
      lappend boxes [[::amc::macro $pattern $master] getBBox]
    }
  }
  return $boxes
}

# Whether box {x0 y0 x1 y1} overlaps any box of the list, all in database units
proc ::amc::spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Cells of a cluster in placement order, {suffix master column row}, the column an offset from the
# cluster's west edge in database units. Rows fill west to east and close once they reach the mean
# row width.
proc ::amc::spare_layout {} {
  set db [ord::get_db]
  set cells {}
  foreach kind $::amc::spare_kinds {
    lassign $kind name master count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${name}_$index $master]
    }
  }
  lassign [::amc::spare_tie_split] high low
  for {set index 0} {$index < $high} {incr index} {
    lappend cells [list tiehigh_$index sg13g2_tiehi]
  }
  for {set index 0} {$index < $low} {incr index} {
    lappend cells [list tielow_$index sg13g2_tielo]
  }

  set total 0
  foreach cell $cells {
    incr total [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set row_width [expr {$total / $::amc::spare_rows}]
  set layout {}
  set column 0
  set row 0
  foreach cell $cells {
    if {$column >= $row_width && $row < $::amc::spare_rows - 1} {
      incr row
      set column 0
    }
    lappend layout [list {*}$cell $column $row]
    incr column [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $layout
}

# Footprint of a cluster: half width and half height in database units, with two sites either side
proc ::amc::spare_footprint {} {
  set db [ord::get_db]
  set units [[$db getTech] getDbUnitsPerMicron]
  set width 0
  foreach cell [::amc::spare_layout] {
    lassign $cell suffix master column row
    set width [expr {max($width, $column + [[$db findMaster $master] getWidth])}]
  }
  set row_height [expr {round($::amc::row_height * $units)}]
  return [list [expr {$width / 2 + round(2 * $::amc::site_width * $units)}] [expr {$::amc::spare_rows * $row_height / 2}]]
}

# Input pins of a cluster's cells, {kind index pin}
proc ::amc::spare_inputs {} {
  set db [ord::get_db]
  set inputs {}
  foreach kind $::amc::spare_kinds {
    lassign $kind name master count
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        for {set index 0} {$index < $count} {incr index} {
          lappend inputs [list $name $index [$mterm getName]]
        }
      }
    }
  }
  return $inputs
}

# High and low tie cells of a cluster, at most the fanout limit of inputs each
proc ::amc::spare_tie_split {} {
  set low 0
  set high 0
  foreach input [::amc::spare_inputs] {
    lassign $input name index pin
    if {"$name/$pin" in $::amc::spare_high_pins} {
      incr high
    } else {
      incr low
    }
  }
  set fanout $::amc::spare_tie_fanout
  return [list [expr {($high + $fanout - 1) / $fanout}] [expr {($low + $fanout - 1) / $fanout}]]
}

proc ::amc::spare_tie_count {} {
  return [tcl::mathop::+ {*}[::amc::spare_tie_split]]
}

# The plan: a list of clusters {name region x y}, x and y the centre in database units. One row of
# clusters is centred in each macro channel, west and east of the spine, and a grid of the pitch covers
# the open bands, where a cluster's footprint must clear every macro, keep-out, spine gap and channel.
proc ::amc::spare_plan {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::amc::spare_pitch * $units)}]
  set site [expr {round($::amc::site_width * $units)}]
  set row [expr {round($::amc::row_height * $units)}]
  lassign [::amc::spare_footprint] half_width half_height

  # Macros, keep-outs and spine
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spine_west {}
  set spine_east {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
      lappend spine_west [$box xMin]
      lappend spine_east [$box xMax]
    }
  }
  set spine_west [tcl::mathfunc::min {*}$spine_west]
  set spine_east [tcl::mathfunc::max {*}$spine_east]
  lappend obstacles [list $spine_west [$core yMin] $spine_east [$core yMax]]

  # Channels: between the south edge's keep-outs and the south tier, and between the north tier and
  # the north edge's keep-outs
  set keepout [expr {round($::amc::pin_keepout * $units)}]
  set south_edge [::amc::spare_row_boxes south_edge]
  set north_edge [::amc::spare_row_boxes north_edge]
  set channel_west [tcl::mathfunc::min {*}[lmap box $south_edge {$box xMin}]]
  set channel_east [tcl::mathfunc::max {*}[lmap box $south_edge {$box xMax}]]
  set channels [list \
    south [tcl::mathfunc::max {*}[lmap box $south_edge {expr {[$box yMax] + $keepout}}]] \
      [tcl::mathfunc::min {*}[lmap box [::amc::spare_row_boxes south_tier] {$box yMin}]] \
    north [tcl::mathfunc::max {*}[lmap box [::amc::spare_row_boxes north_tier] {$box yMax}]] \
      [tcl::mathfunc::min {*}[lmap box $north_edge {expr {[$box yMin] - $keepout}}]]]

  set clusters {}
  set channel_boxes {}
  foreach {name bottom top} $channels {
    lappend channel_boxes [list $channel_west $bottom $channel_east $top]
    set y [expr {(($bottom + $top) / 2 - [$core yMin]) / $row * $row + [$core yMin]}]
    foreach {west east} [list $channel_west $spine_west $spine_east $channel_east] {
      set count [expr {max(1, round(double($east - $west) / $pitch))}]
      for {set index 0} {$index < $count} {incr index} {
        set x [expr {$west + round(($index + 0.5) * ($east - $west) / double($count))}]
        set x [expr {($x - [$core xMin]) / $site * $site + [$core xMin]}]
        lappend clusters [list $name $x $y]
      }
    }
  }

  # Grid over the open bands, centred in the core
  set columns [expr {int([$core dx] / $pitch)}]
  set lines [expr {int([$core dy] / $pitch)}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {(($x0 + $column * $pitch) - [$core xMin]) / $site * $site + [$core xMin]}]
      set y [expr {(($y0 + $line * $pitch) - [$core yMin]) / $row * $row + [$core yMin]}]
      set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
      if {[::amc::spare_overlaps $box $obstacles] || [::amc::spare_overlaps $box $channel_boxes]} {
        continue
      }
      if {[lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax] ||
          [lindex $box 1] < [$core yMin] || [lindex $box 3] > [$core yMax]} {
        continue
      }
      lappend clusters [list band $x $y]
    }
  }

  # Names, south to north and west to east
  set plan {}
  set number 0
  foreach cluster [lsort -command ::amc::spare_order $clusters] {
    lassign $cluster region x y
    lappend plan [list [format "%sc%03d" $::amc::spare_prefix $number] $region $x $y]
    incr number
  }
  return $plan
}

proc ::amc::spare_order {a b} {
  lassign $a region_a xa ya
  lassign $b region_b xb yb
  if {$ya != $yb} {
    return [expr {$ya < $yb ? -1 : 1}]
  }
  return [expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}]
}
