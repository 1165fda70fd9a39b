# Outline pinned to release 1.3's, ahead of the stock floorplan step
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
source $::env(KIVIUQ_ROOT)/flow/grade.tcl

# Buffers and ties
# The buffers that ABC adds go before the core is sized. Every flop of the kit has a reset pin, so each
# flop without a reset takes a tie cell. The stock repair gives every pin its own tie, and sharing them
# instead saves several thousand cells.
remove_buffers
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    incr added [::amc::share_tie $inst]
  }
}
utl::report "Ties: $added added"

# Synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
# Pinned to release 1.3's outline (flow/setup.tcl): the core is the die less its margins, a whole number
# of rows high and of sites wide. The synthesized area only gives the starting utilization, reported
# against the target.
set mx $::amc::core_margin_x
set my $::amc::core_margin_y
set die_width $::amc::die_width
set die_height $::amc::die_height
set core_width [expr {$die_width - 2.0 * $mx}]
set core_height [expr {$die_height - 2.0 * $my}]
set rows [expr {$core_height / $::amc::row_height}]
set sites [expr {$core_width / $::amc::site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  utl::error FLW 901 [format "pinned core %.2f x %.2f um is not %.2f rows by %.2f sites" $core_width $core_height $rows $sites]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%% against the target %.0f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $utilization}] [expr {100.0 * $::amc::utilization}]]

# Clock trunk rule
grade_clock_trunk_rule
