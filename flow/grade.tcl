# Long-life grade, applied from the installed kit and never looser than it

# Transition limits
# The kit's default_max_transition is read from the Liberty source of every standard-cell library in the
# session, because OpenSTA does not report that library attribute.
set grade_data_transition 1.0
set grade_clock_transition 0.4
set grade_kit_transition {}
foreach library [get_libs sg13g2_stdcell_*] {
  set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/[get_name $library].lib
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
    error "grade: no default_max_transition in $liberty"
  }
  lappend grade_kit_transition $value
}
if {![llength $grade_kit_transition]} {
  error "grade: no sg13g2_stdcell library is loaded"
}
set grade_kit_transition [tcl::mathfunc::min {*}$grade_kit_transition]
set grade_data_transition [expr {min($grade_data_transition, $grade_kit_transition)}]
set grade_clock_transition [expr {min($grade_clock_transition, $grade_kit_transition)}]

set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]
set_max_fanout 8 [current_design]

# Derates by corner role
# Aging adds 7% to every late cell delay on top of the 5% OCV (1.05 x 1.07 = 1.1235). At the fast corner
# it applies to the capture clock for hold, which is the late clock path there.
# The flow loads the slow and fast corners in one session, and OpenSTA derates cannot be set per corner,
# so the flow takes the slow set. For hold at the fast corner that set equals the fast one, since hold
# reads only early data, early launch clock and late capture clock.
set grade_aged 1.1235
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
} else {
  set grade_role slow
}

switch -- $grade_role {
  slow {
    set_timing_derate -late -cell_delay $grade_aged
  }
  fast {
    set_timing_derate -late -cell_delay -data 1.05
    set_timing_derate -late -cell_delay -clock $grade_aged
  }
  typical {
    set_timing_derate -late -cell_delay 1.05
  }
  default {
    error "grade: unknown corner role $grade_role"
  }
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# Clock trunk rule
# Double width and spacing on Metal4 and Metal5, from the technology LEF in the database, and the
# default rule below. The flow calls this once the design is loaded; sign-off sessions never do.
proc grade_clock_trunk_rule {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set units [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set scale [expr {$name in {Metal4 Metal5} ? 2.0 : 1.0}]
    lappend widths $name [expr {$scale * [$layer getWidth] / $units}]
    lappend spacings $name [expr {$scale * [$layer getSpacing] / $units}]
  }
  if {[$block findNonDefaultRule clock_trunk] ne "NULL"} {
    return
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}
