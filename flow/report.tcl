# Placed timing with the committed SDC: slow-corner setup, fast-corner hold, worst paths by unit
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(FLOW_ODB)
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
estimate_parasitics -placement
puts "database: $::env(FLOW_ODB)"

# Summary
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

# Worst paths by unit
# A path is named by the units of its start and end (the first level of the instance name) and its
# logic depth, which counts the cells on it other than the buffers and inverters that repair added.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack -scenes slow -slack_max 0.0] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "output" || [string first / $name] < 0} {
      continue
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[regexp {^(fanout|wire|load_slew|rebuffer|split|input|output|max_length|clone|place)[0-9]+} $instance]} {
      continue
    }
    incr depth
  }
  if {![dict exists $worst $key]} {
    dict set worst $key [list [get_property $path_end slack] 1 [get_full_name $start] [get_full_name $end] $depth]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 1 1 [expr {[lindex [dict get $worst $key] 1] + 1}]]
  }
}
puts [format "%-32s %8s %6s %6s  %s" "units" "slack" "ends" "depth" "worst path"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $worst] {
  lassign $value slack count start end depth
  puts [format "%-32s %8.3f %6d %6d  %s -> %s" $key $slack $count $depth $start $end]
}

report_checks -path_delay max -path_group clk -group_path_count 3 -scenes slow -fields {fanout slew cap} -digits 3
report_checks -path_delay min -path_group clk -group_path_count 3 -scenes fast -digits 3
