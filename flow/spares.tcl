# Spare cell clusters on the global placement
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl

read_db $::env(SPARES_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row [expr {round($::amc::row_height * $units)}]

foreach inst [$block getInsts] {
  if {[string match $::amc::spare_prefix* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
}

set plan [::amc::spare_plan]
set inputs [::amc::spare_inputs]
lassign [::amc::spare_footprint] half_width half_height
set added 0
foreach cluster $plan {
  lassign $cluster name region x y

  # Cells
  set cells {}
  foreach kind $::amc::spare_kinds {
    lassign $kind kind_name master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind_name}_$index]
      dict set cells $kind_name/$index $inst
    }
  }

  # Ties, at most 8 inputs each
  set high {}
  set low {}
  foreach input $inputs {
    lassign $input kind_name index pin
    if {"$kind_name/$pin" in $::amc::spare_high_pins} {
      lappend high [list $kind_name $index $pin]
    } else {
      lappend low [list $kind_name $index $pin]
    }
  }
  set ties {}
  foreach {level master output group} [list high sg13g2_tiehi L_HI $high low sg13g2_tielo L_LO $low] {
    for {set first 0} {$first < [llength $group]} {incr first $::amc::spare_tie_fanout} {
      set number [expr {$first / $::amc::spare_tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie${level}_$number]
      set net [odb::dbNet_create $block ${name}_${level}_$number]
      [$tie findITerm $output] connect $net
      foreach input [lrange $group $first [expr {$first + $::amc::spare_tie_fanout - 1}]] {
        lassign $input kind_name index pin
        [[dict get $cells $kind_name/$index] findITerm $pin] connect $net
      }
      lappend ties $tie
    }
  }

  # Placement from the cluster's layout, legalized later with the rest
  set left [expr {$x - $half_width + round(2 * $::amc::site_width * $units)}]
  set bottom [expr {$y - $half_height}]
  foreach cell [::amc::spare_layout] {
    lassign $cell suffix master column line
    set inst [$block findInst ${name}_$suffix]
    $inst setLocation [expr {$left + $column}] [expr {$bottom + $line * $row}]
    $inst setPlacementStatus PLACED
    incr added
  }
}

global_connect
utl::report "Spares: [llength $plan] clusters, $added cells, [expr {[llength $plan] * [::amc::spare_tie_count]}] ties"
write_db $::env(SPARES_OUT)
