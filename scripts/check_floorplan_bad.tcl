# A damaged copy of the placed design for check-floorplan-rejects: one macro flipped, one pin moved south,
# the die grown by one row at the north and the first functional scan flop by name renamed into the
# spare prefix
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
read_db $::env(PLACED_ODB)

set spectrum [::amc::macro *u_accum*u_spec_power* RM_IHPSG13_2P_256x32_c2_bm_bist]
$spectrum setPlacementStatus PLACED
$spectrum setOrient MX
$spectrum setPlacementStatus FIRM

set pin [lindex [[[ord::get_db_block] findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 400000 0 400300 800
$pin setPlacementStatus FIRM

set die [[ord::get_db_block] getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round($::amc::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
[ord::get_db_block] setDieArea $grown

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $::amc::spare_prefix* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
[[ord::get_db_block] findInst [lindex [lsort $flops] 0]] rename spare_c999_flop_0

file mkdir $::env(FLOW_WORK)/bad
write_db $::env(FLOW_WORK)/bad/3_place_bad.odb
