# A damaged copy of the placed design for check-floorplan-rejects: one macro flipped, one pin moved south
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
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

file mkdir $::env(FLOW_WORK)/bad
write_db $::env(FLOW_WORK)/bad/3_place_bad.odb
