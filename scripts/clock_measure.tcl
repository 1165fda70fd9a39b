# Clock insertion delay and skew at every register and SRAM clock pin, transitions on the clock network,
# utilization and outline
if {![info exists ::env(MEASURE_ODB)] || ![file exists $::env(MEASURE_ODB)]} {
  puts "FAIL database MEASURE_ODB is not set or does not exist"
  exit 1
}

# One session for each corner and mode
# Each corner is loaded alone, because a session with several corners mixes their clock latencies.
# Without MEASURE_CORNER the script runs itself once for each corner in func, and once for the slow and
# the fast corner in shift, where only the trace and the clock network's transitions are judged.
if {![info exists ::env(MEASURE_CORNER)]} {
  set failed 0
  foreach {mode corner} {func slow func fast func typical shift slow shift fast} {
    set ::env(MEASURE_CORNER) $corner
    set ::env(MEASURE_MODE) $mode
    set threads [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 2}]
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL|clock |sink |pin |moved |utilization|outline|database|corner|mode|parasitics)} $line]} {
        puts $line
      }
    }
    if {![regexp -line {^clock_measure: } $output]} {
      puts "FAIL session_${mode}_$corner the $mode session at $corner ended without its verdict"
      set failed 1
    }
  }
  puts "clock_measure: [expr {$failed ? "failed" : "passed"}]"
  exit $failed
}

set corner $::env(MEASURE_CORNER)
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FAIL mode MEASURE_MODE is $mode, not func or shift"
  exit 1
}
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C} $corner]
set libraries [string map {slow_1p08V_125C typ_1p20V_25C} [dict get $::amc::liberty slow]]
if {$corner ne "typical"} {
  set libraries [dict get $::amc::liberty $corner]
}
define_corners $corner
foreach file $libraries {
  read_liberty -corner $corner $file
}
read_db $::env(MEASURE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
puts "database: $::env(MEASURE_ODB)"
puts "corner: $corner"
puts "mode: $mode"
# Items carry the corner's name in func and shift_CORNER in shift.
set where [expr {$mode eq "func" ? $corner : "shift_$corner"}]

set failures 0
proc verdict {condition item text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr ::failures
  }
}

set ::MODE $mode
set ::clock_tree_built 1
set ::SIGNOFF_ROLE $corner
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The word CORNER in MEASURE_SPEF stands for the kit's corner name (slow_1p08V_125C, fast_1p32V_m40C,
# typ_1p20V_25C), as sign-off names its extractions.
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  set spef [string map [list CORNER $kit_corner] $::env(MEASURE_SPEF)]
  if {![file exists $spef]} {
    puts "FAIL parasitics_$corner $spef does not exist"
    puts "clock_measure: [incr failures] failed"
    exit 1
  }
  read_spef $spef
  puts "parasitics: $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock sinks
# Traced from each clock port through buffers, inverters and clock gates. Every other load is a sink:
# a register or latch clock pin, or an SRAM clock pin.
set sinks {}
set clock_nets {}
set cells 0
foreach clock {clk ring_clk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend clock_nets $clock $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || ([string match sg13g2_*lgcp* [$master getName]] && $pin eq "CLK")} {
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master getName] ne "sg13g2_antennanp"} {
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        dict lappend sinks $clock [list [$inst getName]/$pin $kind]
      }
    }
  }
}

# Every register of the timer must be a sink of the trace, and the reverse.
foreach clock {clk ring_clk} {
  # Names are compared without escapes, and the timer counts the SRAM clock pins among its registers.
  set timed {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set timed [string map {\\ {}} [get_full_name $pin]] 1
  }
  set traced {}
  foreach sink [dict get $sinks $clock] {
    dict set traced [string map {\\ {}} [lindex $sink 0]] 1
  }
  set missing [llength [lmap pin [dict keys $timed] {expr {[dict exists $traced $pin] ? [continue] : $pin}}]]
  set extra [llength [lmap pin [dict keys $traced] {expr {[dict exists $timed $pin] ? [continue] : $pin}}]]
  verdict {$missing == 0 && $extra == 0} sinks_${clock}_$where \
    "[dict size $traced] register and SRAM clock pins traced, [dict size $timed] in the timer, $missing missing from the trace, $extra not timed as registers"
}

# The worst of a pin's rising and falling slew, or empty where the timer has none
proc pin_slew {name} {
  set pin [get_pins $name]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  expr {max($rise, $fall)}
}

# Clock pin slew
# The grade holds every clock net to its clock transition limit (0.4 ns) at each corner, and sign-off
# holds every register clock pin to 150 ps at the typical corner.
if {[info exists ::grade_clock_transition]} {
  set slew_limit $::grade_clock_transition
} else {
  set slew_limit 0.0
  verdict 0 slew_limit_$where "the constraints set no clock transition limit"
}
foreach clock {clk ring_clk} {
  set slews {}
  set unknown {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink name kind
    set slew [pin_slew $name]
    if {$slew eq ""} {
      lappend unknown $name
      continue
    }
    lappend slews [list $name $kind $slew]
  }
  if {![llength $slews]} {
    verdict 0 slew_${clock}_$where "no sink slew, [llength $unknown] sinks without one"
    continue
  }
  set slews [lsort -real -decreasing -index 2 $slews]
  set checks [list slew_${clock}_$where {register macro} $slew_limit]
  if {$corner eq "typical"} {
    lappend checks register_slew_${clock}_$corner register 0.150
  }
  foreach {item kinds limit} $checks {
    set judged [lmap entry $slews {expr {[lindex $entry 1] in $kinds ? $entry : [continue]}}]
    set over [lmap entry $judged {expr {[lindex $entry 2] > $limit + 1e-6 ? $entry : [continue]}}]
    lassign [lindex $judged 0] worst_pin worst_kind worst_slew
    puts [format "clock %s %s: worst %s slew %.1f ps at %s, limit %.0f ps" $clock $where [join $kinds " and "] \
      [expr {1000 * $worst_slew}] $worst_pin [expr {1000 * $limit}]]
    foreach entry [lrange $over 0 9] {
      puts [format "sink %s: slew %.1f ps at %s" [lindex $entry 0] [expr {1000 * [lindex $entry 2]}] $where]
    }
    verdict {![llength $over] && ![llength $unknown]} $item \
      [format "%d of %d pins over %.0f ps (worst %.1f ps), %d without a slew" [llength $over] [llength $judged] \
        [expr {1000 * $limit}] [expr {1000 * $worst_slew}] [llength $unknown]]
  }
}

# Clock network transitions
# The grade's clock transition limit holds on every pin of the clock network, not at the sinks alone:
# the inputs and outputs of the tree's buffers, inverters and delay cells, the clock gates' CLK and GCLK
# pins and the sinks, on every net that the trace passed. Ports are left out, since their transition is
# the constraints' input transition. A pin without a slew in the timer fails.
foreach clock {clk ring_clk} {
  set slews {}
  set unknown {}
  set seen_pins [dict create]
  foreach net [dict get $clock_nets $clock] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $seen_pins $name] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      dict set seen_pins $name 1
      set slew [pin_slew $name]
      if {$slew eq ""} {
        lappend unknown $name
        continue
      }
      lappend slews [list $name $slew]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set over [lmap entry $slews {expr {[lindex $entry 1] > $slew_limit + 1e-6 ? $entry : [continue]}}]
  lassign [lindex $slews 0] worst_pin worst_slew
  if {![llength $slews]} {
    verdict 0 network_slew_${clock}_$where "no pin of the clock network with a slew, [llength $unknown] without one"
    continue
  }
  puts [format "clock %s %s: worst network slew %.1f ps at %s, limit %.0f ps" $clock $where [expr {1000 * $worst_slew}] \
    $worst_pin [expr {1000 * $slew_limit}]]
  foreach entry [lrange $over 0 9] {
    puts [format "pin %s: slew %.1f ps at %s" [lindex $entry 0] [expr {1000 * [lindex $entry 1]}] $where]
  }
  foreach name [lrange $unknown 0 9] {
    puts "pin $name: no slew at $where"
  }
  verdict {![llength $over] && ![llength $unknown]} network_slew_${clock}_$where \
    [format "%d of %d clock network pins over %.0f ps (worst %.1f ps), %d without a slew" [llength $over] [llength $slews] \
      [expr {1000 * $slew_limit}] [expr {1000 * $worst_slew}] [llength $unknown]]
}

# The shift sessions end here: insertion, order and outline are the same in both modes.
if {$mode eq "shift"} {
  puts "clock_measure: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Insertion delay and skew
# The insertion delay is the late arrival of the rising clock at the sink, from the ideal edge at the
# port, with the corner's derates (1.1235 on clock cells at both corners).
set period [dict create clk 7.30 ring_clk 50.0]
foreach clock {clk ring_clk} {
  set arrivals {}
  set unknown {}
  set macro_pins 0
  foreach sink [dict get $sinks $clock] {
    lassign $sink name kind
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend unknown $name
      continue
    }
    lappend arrivals [list $name $kind $value]
    if {$kind eq "macro"} {
      incr macro_pins
    }
  }
  verdict {[llength $arrivals] > 0 && ![llength $unknown]} arrivals_${clock}_$corner \
    "[llength $arrivals] sinks with an arrival ([expr {[llength $arrivals] - $macro_pins}] registers, $macro_pins SRAM pins), [llength $unknown] without[expr {[llength $unknown] ? " ([lrange $unknown 0 4])" : ""}]"
  if {![llength $arrivals]} {
    continue
  }
  set sorted [lsort -real -index 2 $arrivals]
  lassign [lindex $sorted 0] early_name early_kind lowest
  lassign [lindex $sorted end] late_name late_kind highest
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "clock %s %s: insertion delay min %.3f ns, max %.3f ns, mean %.3f ns, skew %.3f ns (%.1f%% of %.2f ns)" \
    $clock $corner $lowest $highest $mean [expr {$highest - $lowest}] [expr {100.0 * ($highest - $lowest) / [dict get $period $clock]}] [dict get $period $clock]]
  puts [format "clock %s %s: worst pair %s (%s) at %.3f ns and %s (%s) at %.3f ns" $clock $corner $early_name $early_kind $lowest $late_name $late_kind $highest]

  # SRAM clock against its read registers
  # A macro's clock must not arrive later than the registers that take its DOUT, because the read
  # path has only about 1.1 ns for wire, setup and skew. Read registers are found through at most two
  # cells (the enable mux and a repair buffer) from each DOUT pin.
  if {$clock ne "clk"} {
    continue
  }
  set arrival_of [dict create {*}[concat {*}[lmap entry $arrivals {list [lindex $entry 0] [lindex $entry 2]}]]]
  foreach entry $arrivals {
    lassign $entry pin kind macro_arrival
    if {$kind ne "macro"} {
      continue
    }
    set inst [$block findInst [file dirname $pin]]
    set port [string index [file tail $pin] 0]
    set item sram_order_[$inst getName]_${port}_$corner
    set readers {}
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      set frontier [list [$iterm getNet]]
      for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set load_inst [$load getInst]
            set load_master [[$load_inst getMaster] getName]
            if {[string match sg13g2_*df* $load_master]} {
              set clock_pin [$load_inst getName]/CLK
              if {[dict exists $arrival_of $clock_pin]} {
                dict set readers $clock_pin [dict get $arrival_of $clock_pin]
              }
            } elseif {![[$load_inst getMaster] isBlock]} {
              foreach output [$load_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
        set frontier $next
      }
    }
    if {!$outputs} {
      puts [format "sink %s: write port, clock at %.3f ns" $pin $macro_arrival]
      continue
    }
    if {![dict size $readers]} {
      verdict 0 $item "$pin: no read register found behind its $outputs DOUT pins"
      continue
    }
    set earliest [tcl::mathfunc::min {*}[dict values $readers]]
    verdict {$macro_arrival <= $earliest + 1e-4} $item \
      [format "clock at %.3f ns, its %d read registers from %.3f ns (%+.3f ns)" $macro_arrival [dict size $readers] $earliest \
        [expr {$earliest - $macro_arrival}]]
  }
}

# Utilization and outline
# Standard cells are counted without fill and decap, and macros by their outline.
if {$corner eq "slow"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0.0
  set filler_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      set filler_area [expr {$filler_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set die_x [expr {[$die dx] / double($units)}]
  set die_y [expr {[$die dy] / double($units)}]
  set core_x [expr {[$core dx] / double($units)}]
  set core_y [expr {[$core dy] / double($units)}]
  set core_area [expr {$core_x * $core_y}]
  set aspect [expr {$die_x / $die_y}]
  puts [format "outline: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um (%.4f:1)" $die_x $die_y $aspect $core_x $core_y [expr {$core_x / $core_y}]]
  puts [format "utilization: cells %.0f um2, macros %.0f um2, fill and decap %.0f um2, core %.0f um2" $cell_area $macro_area $filler_area $core_area]
  verdict {abs($aspect - 1.6) <= 0.005 && $die_x > $die_y} outline [format "die aspect %.4f:1, long west to east (1.6:1)" $aspect]
  verdict {$core_area > $macro_area && $cell_area > 0} utilization \
    [format "cells and macros over the core %.2f%%, cells over the core less macros %.2f%%" \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

puts "clock_measure: $failures failed"
if {$failures} {
  exit 1
}
