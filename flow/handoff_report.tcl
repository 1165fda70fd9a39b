# Timing reports of the hand-off for one mode and corner: setup at the slow corner, hold at the fast
# corner, port budgets, transitions and clocks
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

foreach file [dict get $::amc::liberty $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints of the mode, with the grade of the corner
set ::MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc

# Each report goes to its own file; sta::report_line writes the script's own lines there.
proc write_report {file body} {
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $body} message options]
  sta::redirect_file_end
  return -options $options $message
}

set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set heading "kiviuq_amc, mode $mode, corner $corner ([lindex [dict get $::amc::liberty $corner] 0])\ndatabase $::env(HANDOFF_ODB)\nparasitics $::env(HANDOFF_SPEF)\n"

# Setup or hold
set stem $reports/${mode}_${corner}
write_report ${stem}_$check_name.rpt {
  sta::report_line $heading
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 3
}

# Port budgets
# One line for each port with its worst path, then the worst path of each interface in full.
set interfaces {
  west_samples  in_*       input
  east_samples  out_*      output
  ring_input    ring_in_*  input
  ring_output   ring_out_* output
}
if {$mode eq "shift"} {
  lappend interfaces scan_input scan_in* input scan_output scan_out* output
}
write_report ${stem}_ports.rpt {
  sta::report_line $heading
  sta::report_line [format "%-14s %-18s %-9s %9s  %s" interface port clock slack "other end"]
  foreach {interface pattern direction} $interfaces {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "handoff: no port matches $pattern"
    }
    foreach port [lsort -dictionary [lmap object $ports {get_full_name $object}]] {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $side [get_ports $port] -path_delay $check -group_path_count 1]
      if {![llength $ends]} {
        error "handoff: port $port has no $check_name path"
      }
      set end [lindex $ends 0]
      set other [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      set clock [get_full_name [get_property $end endpoint_clock]]
      if {$direction eq "input"} {
        set clock [get_full_name [get_property $end startpoint_clock]]
      }
      sta::report_line [format "%-14s %-18s %-9s %9.3f  %s" $interface $port $clock [get_property $end slack] $other]
    }
  }
  foreach {interface pattern direction} $interfaces {
    sta::report_line "\n$interface ($pattern), worst $check_name path"
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks $side [get_ports $pattern] -path_delay $check -fields {slew cap} -digits 3
  }
}

# Transitions, loads and fanout against the grade's limits
write_report ${stem}_transitions.rpt {
  sta::report_line $heading
  report_check_types -max_slew -max_capacitance -max_fanout -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Clocks
# Insertion delay is the arrival of the rising edge at every register and SRAM clock pin, from the
# ideal edge at the port, late and early with the corner's derates.
write_report ${stem}_clocks.rpt {
  sta::report_line $heading
  report_clock_properties
  foreach clock {clk ring_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
      error "handoff: no register clock pin on $clock"
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    sta::report_line [format "%s: %d clock pins, late arrival %.3f to %.3f ns (spread %.3f ns), early arrival %.3f to %.3f ns" \
      $clock [llength $late] [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
      [lindex $early 0] [lindex $early end]]
  }
  report_clock_skew -setup -digits 3
  report_clock_skew -hold -digits 3
  report_clock_min_period
}
puts "handoff: reports of $mode at $corner written"
