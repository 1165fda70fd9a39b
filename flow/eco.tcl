# ECO round on the routed database, with the fix sourced from ECO_FIX_TCL
# Only nets whose pins were touched lose their wires, so the router rebuilds those and leaves the rest.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(ECO_START_ODB)
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

remove_fillers
global_route -start_incremental
source $::env(ECO_FIX_TCL)
detailed_placement
global_route -end_incremental
detailed_route
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULT_ODB)
