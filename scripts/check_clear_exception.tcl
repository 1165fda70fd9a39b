# Paths that the false path through the clears into core registers covers, counted on a copy of the
# constraints without it; there must be some
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
::amc::load $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set paths [find_timing_paths -from $::core_reset_flop -through [get_pins -hierarchical */RESET_B] \
             -to $::core_flop_data_pins -path_delay max -group_path_count 100000]
set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts "check_clear_exception: [llength $paths] paths from the core reset through a clear into [llength $::core_flop_data_pins] core flop data pins, worst slack $worst"
if {![llength $paths]} {
  puts "FAIL the false path through the clears into core registers matches no path"
  exit 1
}
