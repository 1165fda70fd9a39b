# Reach of every spare kind: the longest wire it drives within the transition limit at the slow corner
if {![info exists ::env(KIVIUQ_ROOT)]} {
  set ::env(KIVIUQ_ROOT) [pwd]
}
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
set work [expr {[info exists ::env(REACH_WORK)] ? $::env(REACH_WORK) : "build/check/spare_reach"}]
file mkdir $work

# Cases
# The input transitions are a quick edge and the data limit itself, since a spare's input may come
# through a wire of the full reach. The clock pin of the spare flop always gets the clock limit.
set planned [expr {[info exists ::env(REACH_PLANNED)] ? $::env(REACH_PLANNED) : $::amc::spare_reach}]
set lengths [list [expr {round($planned)}]]
for {set length 20} {$length <= 1200} {incr length 10} {
  lappend lengths $length
}
set lengths [lsort -integer -unique $lengths]
set input_slews {0.2 1.0}
set clock_slew 0.4
set load_counts {1 3}
set load_cell sg13g2_nand2_1
set load_pin A
set segments 20
set wires {signal Metal2 Metal3 Metal4 Metal5}

# Views
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set liberty [lindex [dict get $::amc::liberty slow] 0]
read_liberty $liberty
set db [ord::get_db]

# Pins of each kind, from the LEF
set kind_inputs {}
set kind_output {}
foreach kind $::amc::spare_kinds {
  lassign $kind name master count
  set inputs {}
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {dict set kind_output $name [$mterm getName]}
    }
  }
  dict set kind_inputs $name $inputs
}

# Netlist: one driver for every case, its output wire ending at the loads
set netlist [open $work/spare_reach.v w]
set ports {clk}
set body {}
set nets {}
foreach kind $::amc::spare_kinds {
  lassign $kind name master count
  foreach slew_index [lsearch -all $input_slews *] {
    foreach pin [dict get $kind_inputs $name] {
      if {$pin eq "CLK"} {
        continue
      }
      lappend ports in_${name}_${slew_index}_$pin
    }
    foreach wire $wires {
      foreach loads $load_counts {
        foreach length $lengths {
          set case ${name}_${slew_index}_${wire}_${loads}_$length
          set connections {}
          foreach pin [dict get $kind_inputs $name] {
            set source [expr {$pin eq "CLK" ? "clk" : "in_${name}_${slew_index}_$pin"}]
            lappend connections ".$pin\($source\)"
          }
          lappend connections ".[dict get $kind_output $name]\(w_$case\)"
          lappend body "  wire w_$case;"
          lappend body "  $master d_$case ([join $connections {, }]);"
          for {set load 0} {$load < $loads} {incr load} {
            lappend body "  $load_cell l_${case}_$load (.$load_pin\(w_$case\));"
          }
          lappend nets [list $case $name $slew_index $wire $loads $length]
        }
      }
    }
  }
}
puts $netlist "module spare_reach ([join $ports {, }]);"
puts $netlist "  input [join $ports {, }];"
puts $netlist [join $body \n]
puts $netlist "endmodule"
close $netlist
read_verilog $work/spare_reach.v
link_design spare_reach

# Wire resistance and capacitance per micron, from the flow's estimates
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set scene [sta::cmd_scene]
set tech [$db getTech]
set per_micron [dict create signal [list [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $scene] * 1e-6 * 1e15}]]]
foreach wire [lrange $wires 1 end] {
  set layer [$tech findLayer $wire]
  dict set per_micron $wire [list [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
    [expr {[est::layer_capacitance $layer $scene] * 1e-6 * 1e15}]]
}

# Parasitics: a ladder of equal pi segments from the driver to the far end, where the loads sit
set spef [open $work/spare_reach.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_reach.tcl\""
puts $spef "*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach net $nets {
  lassign $net case name slew_index wire loads length
  lassign [dict get $per_micron $wire] resistance capacitance
  set driver d_$case:[dict get $kind_output $name]
  set nodes [list $driver]
  for {set node 1} {$node < $segments} {incr node} {
    lappend nodes w_$case:$node
  }
  lappend nodes l_${case}_0:$load_pin
  set segment_r [expr {$resistance * $length / $segments}]
  set segment_c [expr {$capacitance * $length / $segments}]
  puts $spef "*D_NET w_$case [expr {$capacitance * $length}]\n*CONN\n*I $driver O"
  for {set load 0} {$load < $loads} {incr load} {
    puts $spef "*I l_${case}_$load:$load_pin I"
  }
  puts $spef "*CAP"
  set index 0
  foreach node $nodes {
    set share [expr {$node eq $driver || $node eq [lindex $nodes end] ? 0.5 : 1.0}]
    puts $spef "[incr index] $node [expr {$share * $segment_c}]"
  }
  puts $spef "*RES"
  set index 0
  for {set node 0} {$node < $segments} {incr node} {
    puts $spef "[incr index] [lindex $nodes $node] [lindex $nodes $node+1] $segment_r"
  }
  for {set load 1} {$load < $loads} {incr load} {
    puts $spef "[incr index] [lindex $nodes end] l_${case}_$load:$load_pin 0.01"
  }
  puts $spef "*END\n"
}
close $spef
read_spef $work/spare_reach.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -line {^\s*(d_\S+)} $annotation -> missing]} {
  puts "FAIL parasitics: the wire of $missing was not read"
  exit 1
}

# Constraints and the grade
create_clock -name clk -period 7.30 [get_ports clk]
set_clock_transition $clock_slew [get_clocks clk]
foreach slew_index [lsearch -all $input_slews *] {
  set_input_transition [lindex $input_slews $slew_index] [get_ports in_*_${slew_index}_*]
}
source $::env(KIVIUQ_ROOT)/flow/grade.tcl
set limit $grade_data_transition
set aged_limit [expr {$limit / $grade_aged}]

# Far-end transition of every case, worst edge and arc
proc far_end_slew {case} {
  return [get_property [get_pins l_${case}_0/$::load_pin] slew_max]
}

# Longest length within a limit, interpolated between the steps; empty above the last step
proc reach {name slew_index wire loads limit} {
  set previous_length 0
  set previous_slew 0
  foreach length $::lengths {
    set slew [far_end_slew ${name}_${slew_index}_${wire}_${loads}_$length]
    if {$slew > $limit} {
      if {$previous_length == 0} {
        return 0
      }
      return [expr {$previous_length + ($length - $previous_length) * ($limit - $previous_slew) / ($slew - $previous_slew)}]
    }
    set previous_length $length
    set previous_slew $slew
  }
  return {}
}

# Figures under each delay calculator
# Switching the calculator times the whole netlist again, so each one is used once.
set length [expr {round($planned)}]
foreach calculator {dmp_ceff_elmore arnoldi} {
  set_delay_calculator $calculator
  foreach kind $::amc::spare_kinds {
    set name [lindex $kind 0]
    dict set figures $calculator $name one [reach $name 0 signal 1 $limit]
    dict set figures $calculator $name three [reach $name 0 signal 3 $limit]
    dict set figures $calculator $name metal3 [reach $name 0 Metal3 3 $limit]
    dict set figures $calculator $name slow_input [reach $name 1 signal 3 $limit]
    dict set figures $calculator $name aged [reach $name 0 signal 3 $aged_limit]
    foreach wire $wires {
      dict set figures $calculator $name wire_$wire [reach $name 0 $wire 3 $limit]
    }
    dict set figures $calculator $name at_nominal [far_end_slew ${name}_0_signal_3_$length]
    dict set figures $calculator $name at_metal3 [far_end_slew ${name}_0_Metal3_3_$length]
    dict set figures $calculator $name at_slow_input [far_end_slew ${name}_1_signal_3_$length]
    dict set figures $calculator $name at_stacked [far_end_slew ${name}_1_Metal3_3_$length]
  }
}

# Table
proc length_text {length} {
  if {$length eq ""} {
    return [format "%8s" ">[lindex $::lengths end]"]
  }
  return [format "%8.0f" $length]
}

lassign [dict get $per_micron signal] signal_r signal_c
lassign [dict get $per_micron Metal3] metal3_r metal3_c
puts "Liberty [file tail $liberty], grade role $grade_role, late cell derate $grade_aged"
puts [format "Wire: flow estimate %.3f ohm/um %.4f fF/um, Metal3 %.3f ohm/um %.4f fF/um, %d pi segments" \
  $signal_r $signal_c $metal3_r $metal3_c $segments]
puts "Far-end limit $limit ns, aged edge [format %.3f $aged_limit] ns; load $load_cell/$load_pin; clock edge $clock_slew ns"
puts ""
puts [format "%-6s %-22s %8s %8s %8s %8s %8s %8s" kind cell "1 load" "3 loads" arnoldi Metal3 "1.0 ns" aged]
set weakest {}
foreach kind $::amc::spare_kinds {
  lassign $kind name master count
  set row [format "%-6s %-22s" $name $master]
  foreach {calculator key} {dmp_ceff_elmore one dmp_ceff_elmore three arnoldi three dmp_ceff_elmore metal3
      dmp_ceff_elmore slow_input dmp_ceff_elmore aged} {
    append row " [length_text [dict get $figures $calculator $name $key]]"
  }
  puts $row
  set three [dict get $figures dmp_ceff_elmore $name three]
  if {$three ne "" && ($weakest eq "" || $three < [lindex $weakest 2])} {
    set weakest [list $name $master $three]
  }
}
lassign $weakest weakest_name weakest_master weakest_reach
puts ""
puts [format "Weakest: %s, %.0f um with 3 loads" $weakest_master $weakest_reach]
set row "By wire, 3 loads:"
foreach wire $wires {
  append row " $wire [string trim [length_text [dict get $figures dmp_ceff_elmore $weakest_name wire_$wire]]]"
}
puts "$row um"

# Planned reach
puts ""
puts [format "Planned reach %.0f um, margin %.0f um (%.0f%%) to the weakest" $planned \
  [expr {$weakest_reach - $planned}] [expr {100.0 * ($weakest_reach - $planned) / $weakest_reach}]]
puts [format "%-6s %8s %8s %8s %8s %8s %8s" kind "3 loads" arnoldi Metal3 "1.0 ns" aged all]
set worst 0
foreach kind $::amc::spare_kinds {
  set name [lindex $kind 0]
  set nominal [dict get $figures dmp_ceff_elmore $name at_nominal]
  puts [format "%-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $nominal \
    [dict get $figures arnoldi $name at_nominal] [dict get $figures dmp_ceff_elmore $name at_metal3] \
    [dict get $figures dmp_ceff_elmore $name at_slow_input] [expr {$nominal * $grade_aged}] \
    [expr {[dict get $figures arnoldi $name at_stacked] * $grade_aged}]]
  set worst [expr {max($worst, $nominal)}]
}
if {$worst > $limit} {
  puts [format "FAIL planned reach: far-end transition %.3f ns over %.1f ns" $worst $limit]
  exit 1
}
puts [format "PASS planned reach: far-end transition at most %.3f ns" $worst]
