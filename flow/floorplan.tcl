# Outline from the synthesized area, ahead of the stock floorplan step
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
# The die is held to the aspect ratio, and the core is the die less its margins, so the core height
# solves (aspect * H - 2 mx) (H - 2 my) = A for the die height H.
set core_target [expr {($cell_area + $macro_area) / $::amc::utilization}]
set mx $::amc::core_margin_x
set my $::amc::core_margin_y
set quadratic_b [expr {-2.0 * ($mx + $::amc::die_aspect * $my)}]
set quadratic_c [expr {4.0 * $mx * $my - $core_target}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4.0 * $::amc::die_aspect * $quadratic_c)) / (2.0 * $::amc::die_aspect)}]
set core_height [expr {round(($die_height - 2.0 * $my) / $::amc::row_height) * $::amc::row_height}]
set die_height [expr {$core_height + 2.0 * $my}]
set die_width [expr {round($::amc::die_aspect * $die_height / $::amc::site_width) * $::amc::site_width}]
set core_width [expr {$die_width - 2.0 * $mx}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Clock trunk rule
grade_clock_trunk_rule
