# Long-life grade on the database in GRADE_ODB: derates, transition limits, clock trunk and leaf rules
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(GRADE_ODB)
puts "database: $::env(GRADE_ODB)"

set failures 0
proc verdict {condition item text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr ::failures
  }
}

if {[info exists ::env(GRADE_WORK)]} {
  set work $::env(GRADE_WORK)
} else {
  set work $::env(KIVIUQ_ROOT)/build/grade
}
file mkdir $work

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Clock network
# Traced from the clock ports through buffers, inverters and clock gates. A net with a register, latch
# or macro among its loads is a leaf, and every other clock net is trunk, as the flow assigns its rule.
set clock_nets {}
set leaf_nets {}
set trunk_nets {}
set clock_cells {}
set queue [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] $net
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([string match sg13g2_*lgcp* $master] && $pin eq "CLK")} {
      lappend clock_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {$master ne "sg13g2_antennanp"} {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaf_nets $net
  } else {
    lappend trunk_nets $net
  }
}
set buffers [llength [lsearch -all -inline -regexp [lmap inst $clock_cells {[$inst getMaster] getName}] {^sg13g2_(buf|inv)}]]
puts "clock network: [dict size $clock_nets] nets, [llength $trunk_nets] trunk, [llength $leaf_nets] leaf, $buffers buffers and inverters, [llength $clock_cells] cells in all"

# Derates as the constraints set them
# The SDC is read at each corner role and written back, and each derate is compared with the grade.
# OpenSTA keeps the last value of each derate, and each role sets all of them.
set ::MODE func
set ::clock_tree_built 1
set grade_aged 1.1235
set expected_derates [dict create \
  slow [dict create "cell late data" $grade_aged "cell late clock" $grade_aged "cell early data" 0.95 "cell early clock" 0.95 \
    "net late data" 1.05 "net late clock" 1.05 "net early data" 0.95 "net early clock" 0.95] \
  fast [dict create "cell late data" 1.05 "cell late clock" $grade_aged "cell early data" 0.95 "cell early clock" 0.95 \
    "net late data" 1.05 "net late clock" 1.05 "net early data" 0.95 "net early clock" 0.95]]

foreach role {slow fast} {
  set ::SIGNOFF_ROLE $role
  unset_timing_derate
  read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
  write_sdc -no_timestamp $work/grade_$role.sdc
  set stream [open $work/grade_$role.sdc]
  set written [read $stream]
  close $stream

  set derates {}
  foreach {line options value} [regexp -all -inline -line {^set_timing_derate (.*) ([0-9.]+)$} $written] {
    set kinds [lmap kind {cell net} {expr {"-${kind}_delay" in $options || ("-cell_delay" ni $options && "-net_delay" ni $options) ? $kind : [continue]}}]
    set paths [lmap path {clock data} {expr {"-$path" in $options || ("-clock" ni $options && "-data" ni $options) ? $path : [continue]}}]
    set edge [expr {"-early" in $options ? "early" : "late"}]
    foreach kind $kinds {
      foreach path $paths {
        dict set derates "$kind $edge $path" $value
      }
    }
  }
  set wrong {}
  dict for {key value} [dict get $expected_derates $role] {
    if {![dict exists $derates $key]} {
      lappend wrong "$key missing"
    } elseif {abs([dict get $derates $key] - $value) > 1e-4} {
      lappend wrong "$key [dict get $derates $key], not $value"
    }
  }
  verdict {![llength $wrong]} derates_$role [expr {[llength $wrong] ? [join $wrong ", "] : \
    "written back as set: [join [lmap {key value} $derates {expr {"$key $value"}}] ", "]"}]

  # Transition limits
  set data_limit [expr {[regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $written -> value] ? $value : "none"}]
  verdict {$data_limit ne "none" && $data_limit <= 1.0} transition_data_$role "max transition on the design $data_limit ns (at most 1.0)"
  foreach clock {clk ring_clk} {
    set pattern "^set_max_transition -clock_path (\[0-9.\]+) \\\[get_clocks \\{$clock\\}\\\]$"
    set clock_limit [expr {[regexp -line $pattern $written -> value] ? $value : "none"}]
    verdict {$clock_limit ne "none" && $clock_limit <= 0.4} transition_${clock}_$role "max transition on the clock path of $clock $clock_limit ns (at most 0.4)"
  }
}

# Derates as the timer applies them
# Arrivals are taken at both ends of single-input cells and of nets, with the derates as read and again
# with none, and each ratio is compared with the grade. A clock-tree pin has one path, and a buffer's
# output takes the arrival of its only input, so each difference is exactly one derated delay.
# Arcs under 5 ps are left out, because the rounding of the arrivals spoils their ratio.
estimate_parasitics -placement
set clock_arcs {}
set clock_net_arcs {}
foreach inst $clock_cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    lappend clock_arcs [list [$inst getName]/CLK [$inst getName]/GCLK rise rise]
  } elseif {[string match sg13g2_inv* $master]} {
    lappend clock_arcs [list [$inst getName]/A [$inst getName]/Y rise fall]
  } elseif {[string match sg13g2_buf* $master]} {
    lappend clock_arcs [list [$inst getName]/A [$inst getName]/X rise rise]
  }
}
foreach net [lrange [concat $trunk_nets $leaf_nets] 0 399] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$driver ne "" && [$iterm isInputSignal]} {
      lappend clock_net_arcs [list $driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] rise rise]
    }
  }
}

set data_arcs {}
set data_net_arcs {}
set clock_instances [dict create {*}[concat {*}[lmap inst $clock_cells {list [$inst getName] 1}]]]
foreach inst [$block getInsts] {
  if {[llength $data_arcs] >= 400} {
    break
  }
  set name [$inst getName]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $clock_instances $name]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [[$inst findITerm A] getNet] eq [$block findNet clk]} {
    continue
  }
  lappend data_arcs [list $name/A $name/X rise rise]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend data_net_arcs [list $name/X [[$iterm getInst] getName]/[[$iterm getMTerm] getName] rise rise]
      break
    }
  }
}

proc arc_delays {arcs} {
  set delays {}
  foreach arc $arcs {
    lassign $arc from to from_edge to_edge
    set from_pin [get_pins $from]
    set to_pin [get_pins $to]
    if {[catch {expr {[get_property $to_pin arrival_max_$to_edge] - [get_property $from_pin arrival_max_$from_edge]}} late]} {
      set late none
    }
    if {[catch {expr {[get_property $to_pin arrival_min_$to_edge] - [get_property $from_pin arrival_min_$from_edge]}} early]} {
      set early none
    }
    lappend delays [list $late $early]
  }
  return $delays
}

proc ratio_range {derated plain edge} {
  set index [expr {$edge eq "late" ? 0 : 1}]
  set ratios {}
  foreach with $derated without $plain {
    set base [lindex $without $index]
    if {![string is double -strict $base] || ![string is double -strict [lindex $with $index]] || abs($base) < 0.005 || abs($base) > 1e6} {
      continue
    }
    lappend ratios [expr {[lindex $with $index] / $base}]
  }
  if {![llength $ratios]} {
    return {}
  }
  return [list [llength $ratios] [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
}

set groups [list "cell clock" $clock_arcs "net clock" $clock_net_arcs "cell data" $data_arcs "net data" $data_net_arcs]
foreach role {slow fast} {
  set ::SIGNOFF_ROLE $role
  unset_timing_derate
  read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
  set derated {}
  foreach {group arcs} $groups {
    dict set derated $group [arc_delays $arcs]
  }
  unset_timing_derate
  set plain {}
  foreach {group arcs} $groups {
    dict set plain $group [arc_delays $arcs]
  }

  foreach {group arcs} $groups {
    lassign $group kind path
    foreach edge {late early} {
      set expected [dict get $expected_derates $role "$kind $edge $path"]
      set range [ratio_range [dict get $derated $group] [dict get $plain $group] $edge]
      set item applied_${role}_${kind}_${edge}_$path
      if {![llength $range]} {
        verdict 0 $item "no $path $kind arc of 5 ps or more to measure (expected $expected)"
        continue
      }
      lassign $range count lowest highest
      verdict {abs($lowest - $expected) < 0.002 && abs($highest - $expected) < 0.002} $item \
        [format "ratio %.4f to %.4f over %d arcs, expected %.4f" $lowest $highest $count $expected]
    }
  }
}

# Clock trunk and leaf rules
# Trunk nets carry a non-default rule of twice the layer's width and spacing on Metal4 and Metal5, and
# leaf nets keep the default rule.
verdict {$buffers > 0} clock_tree [expr {$buffers ? "$buffers clock buffers and inverters in the database" : \
  "no clock buffer in the database, so there is no tree to check"}]
set trunk_rule_missing {}
set rules_seen {}
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  set good 0
  if {$rule ne "NULL"} {
    dict incr rules_seen [$rule getName]
    set good 1
    foreach name {Metal4 Metal5} {
      set layer [$tech findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] != 2 * [$layer getWidth] || [$layer_rule getSpacing] != 2 * [$layer getSpacing]} {
        set good 0
      }
    }
  }
  if {!$good} {
    lappend trunk_rule_missing [$net getName]
  }
}
if {!$buffers} {
  verdict 0 trunk_rule "no clock tree, no trunk net to check"
} else {
  verdict {[llength $trunk_nets] > 0 && ![llength $trunk_rule_missing]} trunk_rule \
    "[expr {[llength $trunk_nets] - [llength $trunk_rule_missing]}] of [llength $trunk_nets] trunk nets at double width and spacing on Metal4 and Metal5 (rules: $rules_seen)[expr {[llength $trunk_rule_missing] ? ", missing on [lrange $trunk_rule_missing 0 4]" : ""}]"
}

set leaf_with_rule [lmap net $leaf_nets {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
if {!$buffers} {
  verdict 0 leaf_rule "no clock tree, no leaf level to check"
} else {
  verdict {![llength $leaf_with_rule]} leaf_rule \
    "[llength $leaf_with_rule] of [llength $leaf_nets] leaf nets under a non-default rule[expr {[llength $leaf_with_rule] ? ": [lrange $leaf_with_rule 0 4]" : ""}]"
}

# Clock layers
# Routed wires are read by layer. A trunk net may use a layer below Metal4 only to reach its pins, so
# every such segment must come within 5 um of one of the net's pins. A short net between a clock gate and
# the buffer beside it may therefore have no Metal4 at all. A leaf net has no wire on Metal4 or above.
# Before detailed routing the same rules are applied to the global-route guides.
set pin_reach [expr {round(5.0 * $units)}]
proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc net_pins {net} {
  set boxes [lmap iterm [$net getITerms] {corners [$iterm getBBox]}]
  foreach bterm [$net getBTerms] {
    lappend boxes [corners [$bterm getBBox]]
  }
  return $boxes
}
proc near_pin {box pins reach} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    if {$x0 <= $pin_x1 + $reach && $pin_x0 - $reach <= $x1 && $y0 <= $pin_y1 + $reach && $pin_y0 - $reach <= $y1} {
      return 1
    }
  }
  return 0
}

# Segments of a net's wire or guides as {layer box}
proc net_segments {net source} {
  set segments {}
  if {$source eq "wire"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia] && [$shape getTechLayer] ne "NULL"} {
            lappend segments [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      lappend segments [list [[$guide getLayer] getName] [corners [$guide getBox]]]
    }
  }
  return $segments
}

set source wire
set wired 0
foreach net [concat $trunk_nets $leaf_nets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  set source guide
}
set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}
set covered 0
set trunk_upper 0
set trunk_lower 0
set trunk_stray_nets {}
set trunk_without_upper {}
foreach net $trunk_nets {
  set segments [net_segments $net $source]
  if {![llength $segments]} {
    continue
  }
  incr covered
  set pins [net_pins $net]
  set stray 0
  set upper 0
  foreach segment $segments {
    lassign $segment layer box
    lassign $box x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$layer in {Metal4 Metal5}} {
      incr trunk_upper $length
      set upper 1
    } else {
      incr trunk_lower $length
      if {![near_pin $box $pins $pin_reach]} {
        set stray 1
      }
    }
  }
  if {$stray} {
    lappend trunk_stray_nets [$net getName]
  }
  if {!$upper} {
    lappend trunk_without_upper [$net getName]
  }
}
set leaf_covered 0
set leaf_upper_nets {}
foreach net $leaf_nets {
  set segments [net_segments $net $source]
  if {![llength $segments]} {
    continue
  }
  incr leaf_covered
  foreach segment $segments {
    if {[lindex $segment 0] in $upper_layers} {
      lappend leaf_upper_nets [$net getName]
      break
    }
  }
}

set trunk_text [format "%d of %d trunk nets with %ss, %.0f um on Metal4 and Metal5, %.0f um below, %d nets below Metal4 away from their pins%s, %d nets without Metal4 or Metal5" \
  $covered [llength $trunk_nets] $source [expr {$trunk_upper / double($units)}] [expr {$trunk_lower / double($units)}] \
  [llength $trunk_stray_nets] [expr {[llength $trunk_stray_nets] ? " ([lrange $trunk_stray_nets 0 4])" : ""}] [llength $trunk_without_upper]]
set trunk_good [expr {$buffers > 0 && $covered == [llength $trunk_nets] && $covered > 0 && ![llength $trunk_stray_nets]}]
set leaf_text "$leaf_covered of [llength $leaf_nets] leaf nets with ${source}s, [llength $leaf_upper_nets] on Metal4 or above[expr {[llength $leaf_upper_nets] ? " ([lrange $leaf_upper_nets 0 4])" : ""}]"
set leaf_good [expr {$buffers > 0 && $leaf_covered == [llength $leaf_nets] && $leaf_covered > 0 && ![llength $leaf_upper_nets]}]
if {$source eq "wire"} {
  verdict {$trunk_good} trunk_layers $trunk_text
  verdict {$leaf_good} leaf_layers $leaf_text
} else {
  verdict {$trunk_good} trunk_guides $trunk_text
  verdict {$leaf_good} leaf_guides $leaf_text
  verdict 0 trunk_layers "no clock net is routed, so the routed layers cannot be checked"
  verdict 0 leaf_layers "no clock net is routed, so the routed layers cannot be checked"
}

puts "grade_check: $failures failed"
if {$failures} {
  exit 1
}
