# Route of the fold ECO's nets, every other net held
# The nets that flow/eco_fold.tcl left without wires are routed with the access points that it stored;
# every other net is held and takes its own wire back from the start database afterwards. Fill goes
# back last.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(ECO_RESULTS)/6_0_fold.odb
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
set block [ord::get_db_block]
source $::env(KIVIUQ_ROOT)/flow/routing.tcl
source $::env(KIVIUQ_ROOT)/flow/hold.tcl

# Every other net held
# The router finds faults of its own on the unchanged database (485 trunk-rule spacing faults at the
# trunk nets' tapered via stacks on Metal4 and Metal5, and a few on leaf and ordinary nets far from the
# cone) and routes those nets again, so every net but the touched ones is held as in the clock layer
# passes (flow/hold.tcl) and takes its own wire back from the start database afterwards.
write_def $::env(ECO_REPORTS)/fold_hold.def
set patches [::amc::def_patches $::env(ECO_REPORTS)/fold_hold.def]
file delete $::env(ECO_REPORTS)/fold_hold.def
set others [lmap net [$block getNets] {expr {[$net isSpecial] || [$net getWire] eq "NULL" ? [continue] : $net}}]
set held [::amc::hold_nets $others $patches]
puts "fold: [dict size $held] nets held"
detailed_route -no_pin_access -output_drc $::env(ECO_REPORTS)/fold_route_drc.rpt -verbose 1

# Antenna repair on the nets routed again
set round 0
while {[check_antennas] && $round < 4} {
  repair_antennas
  detailed_route -no_pin_access -output_drc $::env(ECO_REPORTS)/fold_route_drc.rpt -verbose 1
  incr round
}
::amc::restore_nets $held $::env(ECO_START_ODB)
check_antennas -report_file $::env(ECO_REPORTS)/fold_antennas.log

filler_placement -prefix FOLD_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
