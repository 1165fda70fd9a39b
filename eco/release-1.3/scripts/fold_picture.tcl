# Picture of the fold ECO's area on a routed database: cells, wires and pins, the new cells highlighted
read_db $::env(FOLD_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells [lmap inst [$block getInsts] {expr {[string match fold_eco_cell_* [$inst getName]] ? $inst : [continue]}}]
if {![llength $cells]} {
  error "fold picture: no fold_eco_cell_* in $::env(FOLD_ODB)"
}

# Window round the new cells
set x0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
set margin [expr {$::env(FOLD_PICTURE_MARGIN_UM) * $units}]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
select -type Inst -name fold_eco_cell_* -highlight 0
gui::save_image $::env(FOLD_PICTURE) [expr {($x0 - $margin) / $units}] [expr {($y0 - $margin) / $units}] \
  [expr {($x1 + $margin) / $units}] [expr {($y1 + $margin) / $units}] 900
