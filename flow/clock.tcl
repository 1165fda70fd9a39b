# After the clock tree
# Port budgets count from the mean clock arrival at the registers, so the SDC is read again once the
# tree exists and before timing repair. The stock step has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
