# Macro rows, keep-outs and channel blockages
source $::env(KIVIUQ_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set origins [::amc::macro_origins [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]]

# Rows
foreach entry $::amc::macro_plan {
  lassign $entry pattern master row column orientation
  set inst [::amc::macro $pattern $master]
  lassign [dict get $origins $pattern] x y
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Pin-side keep-outs
# One row along every pin edge stays free of cells, so the router reaches each Metal2 pin from above
# and beside it. R0 macros have their pins on the south edge, MX ones on the north edge.
foreach entry $::amc::macro_plan {
  lassign $entry pattern master row column orientation
  set box [[::amc::macro $pattern $master] getBBox]
  set keepout [expr {round($::amc::pin_keepout * $units)}]
  if {$orientation eq "R0"} {
    set lower [expr {[$box yMin] - $keepout}]
    set upper [$box yMin]
  } else {
    set lower [$box yMax]
    set upper [expr {[$box yMax] + $keepout}]
  }
  odb::dbBlockage_create $block [$box xMin] $lower [$box xMax] $upper
}

# Spine and corridor blockages
# The gap between the two macros of each row is soft-blocked: the initial placement keeps logic out of
# the one vertical passage through the rows, and clock and repair buffers may still go there.
foreach row {south_edge north_tier north_edge} {
  set boxes {}
  foreach entry $::amc::macro_plan {
    lassign $entry pattern master macro_row
    if {$macro_row eq $row} {
      lappend boxes [[::amc::macro $pattern $master] getBBox]
    }
  }
  lassign $boxes west east
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}
