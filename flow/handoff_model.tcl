# Liberty view of the block for one mode and corner, with the grade's derates in its delays
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
file mkdir $work

foreach file [dict get $::amc::liberty $corner] {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints without port drivers
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports'
# included, so the view is written with ideal inputs and the chip adds its own drivers.
set stream [open $::env(HANDOFF_SDC)]
set constraints [split [read $stream] \n]
close $stream
set stream [open $work/model.sdc w]
puts $stream [join [lsearch -all -inline -not -glob $constraints {set_driving_cell *}] \n]
close $stream

# Sign-off writes its constraints with capacitance in fF. The effective constraints do not carry the
# variable that times the flops' clear and preset arcs (the constraints' section Asynchronous clear and
# preset arcs), so it is set here as there.
set_cmd_units -capacitance fF
set ::sta_preset_clear_arcs_enabled 1
read_sdc $work/model.sdc
if {[llength [get_ports -quiet clk]] != 1 || [llength [all_clocks]] != 2} {
  error "handoff: the constraints of $mode did not define clk and ring_clk"
}

# Derates of the grade
# write_timing_model sets every derate aside while it measures, so the derated delays go in by SDF
# instead. The factors are read from the constraints, and an option that the scaling below cannot
# express stops the view.
set factor [dict create]
foreach side {early late} {
  foreach kind {cell net} {
    foreach path {clock data} {
      dict set factor $side $kind $path 1.0
    }
  }
}
foreach line [lsearch -all -inline -glob $constraints {set_timing_derate *}] {
  set sides {}
  set kinds {}
  set paths {}
  foreach word [lrange $line 1 end-1] {
    switch -- $word {
      -early - -late { lappend sides [string range $word 1 end] }
      -cell_delay { lappend kinds cell }
      -net_delay { lappend kinds net }
      -clock - -data { lappend paths [string range $word 1 end] }
      default { error "handoff: derate option $word is not modelled ($line)" }
    }
  }
  if {![llength $kinds]} {
    set kinds {cell net}
  }
  if {![llength $paths]} {
    set paths {clock data}
  }
  foreach side $sides {
    foreach kind $kinds {
      foreach path $paths {
        dict set factor $side $kind $path [lindex $line end]
      }
    }
  }
}
foreach side {early late} {
  if {[dict get $factor $side net clock] != [dict get $factor $side net data]} {
    error "handoff: a net derate that differs between clock and data is not modelled"
  }
  puts "handoff: $side derates, cells [dict get $factor $side cell data] data and [dict get $factor $side cell clock] clock, nets [dict get $factor $side net data]"
}

set reference [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max]]

# Clock network cells
# An instance belongs to the clock network when one of its outputs carries a clock, which takes in
# the clock buffers, inverters and gates but not the registers.
set clock_cells [dict create]
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict set clock_cells [string map {\\ {}} [get_full_name $instance]] 1
      break
    }
  }
}
puts "handoff: [dict size $clock_cells] clock network cells"

# Derated delays
# Each min::max pair of a delay gets the early and the late factor of its kind. Timing checks are left
# out, so the Liberty's own checks stay in force, as in sign-off, which derates no check. Read back
# from the SDF without their conditions, the flops' checks lost the D hold check in shift (30 ps).
# An IOPATH without a COND annotates every arc between its two pins when it is read, the conditional
# arcs included. write_sdf puts a multiplexer's select arcs in the order of its Liberty, with the
# unconditional one between the two conditional ones, so the first conditional arc was read back with
# the unconditional delay (0.2548 against 0.3137 ns on a select arc of the worst path of run eco-09).
# The conditional entries of each block are therefore written after its unconditional ones.
#
# An SDF IOPATH also carries one delay for each output edge, whichever the input edge. An arc without a
# condition that is non-unate (an XOR or XNOR input, a multiplexer's select) has its own delay for each
# input edge, since the input slews differ, and the SDF kept only one of them: on an sg13g2_xnor2_1 arc
# of the twiddle path of run eco-11 the rising input read 0.2326 ns back against 0.2383 ns derated.
# Such arcs are therefore annotated from the timer's own delays after the SDF is read.
set non_unate {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  set path [expr {[dict exists $clock_cells [string map {\\ {}} [get_full_name [$pin instance]]]] ? "clock" : "data"}]
  foreach vertex [$pin vertices] {
    set iter [$vertex in_edge_iterator]
    while {[$iter has_next]} {
      set edge [$iter next]
      if {[$edge role] eq "combinational" && [$edge sense] eq "non_unate" && [$edge cond] eq ""} {
        foreach arc [$edge timing_arcs] {
          lappend non_unate [list $edge $arc {*}[$edge arc_delays $arc] $path]
        }
      }
    }
    $iter finish
  }
}
write_sdf -digits 6 -no_timestamp $work/raw.sdf
set input [open $work/raw.sdf]
set output [open $work/derated.sdf w]
set section none
set path data
set depth 0
set deferred {}
set entry 0
set moved 0
while {[gets $input line] >= 0} {
  if {$section eq "delay"} {
    if {!$entry && [regexp {^\s*\(COND\s} $line]} {
      set entry 1
      incr moved
    }
    if {!$entry && [regexp {^\s*\)\s*$} $line] && [llength $deferred]} {
      foreach held $deferred {
        puts $output $held
      }
      set deferred {}
    }
  }
  if {$section eq "check"} {
    incr depth [expr {[string length [string map {) {}} $line]] - [string length [string map {( {}} $line]]}]
    if {$depth <= 0} {
      set section none
    }
    continue
  }
  if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> name]} {
    set path [expr {[dict exists $clock_cells [string map {\\ {}} $name]] ? "clock" : "data"}]
  } elseif {[string match "*(DELAY*" $line]} {
    set section delay
  } elseif {[string match "*(TIMINGCHECK*" $line]} {
    set section check
    set depth 1
    continue
  } elseif {[string match "*(CELL*" $line]} {
    set section none
  }
  if {$section eq "delay" && [regexp {\((INTERCONNECT|IOPATH|COND)\s} $line -> kind]} {
    set kind [expr {$kind eq "INTERCONNECT" ? "net" : "cell"}]
    set early [dict get $factor early $kind $path]
    set late [dict get $factor late $kind $path]
    set scaled {}
    set start 0
    foreach {whole low high} [regexp -all -inline -indices {\(([-0-9.eE]+)::([-0-9.eE]+)\)} $line] {
      set low [string range $line {*}$low]
      set high [string range $line {*}$high]
      append scaled [string range $line $start [expr {[lindex $whole 0] - 1}]]
      append scaled [format "(%.6f::%.6f)" [expr {$low * $early}] [expr {$high * $late}]]
      set start [expr {[lindex $whole 1] + 1}]
    }
    set line $scaled[string range $line $start end]
  }
  if {$entry} {
    lappend deferred $line
    incr entry [expr {[string length [string map {) {}} $line]] - [string length [string map {( {}} $line]]}]
    if {$entry <= 1} {
      set entry 0
    }
    continue
  }
  puts $output $line
}
close $input
close $output
if {$entry || [llength $deferred]} {
  error "handoff: a conditional delay of the SDF was not closed"
}
puts "handoff: $moved conditional delays written after the unconditional ones"

read_sdf $work/derated.sdf
unset_timing_derate
set scene [sta::cmd_scene]
foreach item $non_unate {
  lassign $item edge arc low high path
  sta::set_arc_delay $edge $arc $scene min [expr {$low * [dict get $factor early cell $path]}]
  sta::set_arc_delay $edge $arc $scene max [expr {$high * [dict get $factor late cell $path]}]
}
puts "handoff: [llength $non_unate] arcs of non-unate cell paths without a condition annotated from the timer"

# The annotated design must time as the derated one did.
set annotated [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max]]
foreach name {setup_wns hold_wns setup_tns} before $reference after $annotated {
  set difference [expr {abs($before - $after) * 1e9}]
  puts [format "handoff: %s %.4f ns derated, %.4f ns from the SDF" $name [expr {$before * 1e9}] [expr {$after * 1e9}]]
  if {$difference > 0.002} {
    error "handoff: the derated SDF changes $name by [format %.4f $difference] ns"
  }
}

write_timing_model -library_name kiviuq_amc_${mode}_$corner -cell_name kiviuq_amc $::env(HANDOFF_LIB)
puts "handoff: wrote $::env(HANDOFF_LIB)"
file delete $work/raw.sdf $work/derated.sdf
