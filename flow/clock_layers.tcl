# Clock layers on the routed database in LAYERS_ODB, rewritten in place
# The grade puts clock trunks on Metal4 and Metal5 and the leaves below. The detailed router leaves its
# guides where they are crowded, so a few clock nets end up on the wrong layers (20 trunk and 13 leaf
# nets on the routed database of run signoff-07, 41 and 13 after its ECO). LAYERS_PASS picks the kind.
# Leaf nets with wire on Metal4 or above are routed again up to Metal3. Trunk nets with wire below
# Metal4 more than 5 um from their pins are routed again with Metal1 to Metal3 blocked outside 3 um of
# their pins. Every other net is held meanwhile. Each pass needs a session of its own, because the
# router keeps its layer range and its view of the nets from its first run in a session, so a pass that
# leaves misses starts the next one, up to twelve of a kind.
# A pass is kept whole or not at all. The nets of a pass that is not kept are left out of the next
# passes, and once only such nets remain, they are tried again one at a time, each with the next step
# of a ladder, since the router repeats itself on the same input (in run signoff-17 it left the same
# faults on clknet_5_5_0_clk_trunk_band_regs three times, and on clknet_4_6_0_u_accum.gclk after the
# ECO). For a trunk net the steps are: (1) pin windows of 4.5 um, inside the grade check's 5 um, and
# the trunk nets whose wires lie within 2 um of the net's wire below Metal4 routed again with it, since
# those hold the Metal4 and Metal5 tracks that it needs there; (2) a new global route of the net alone,
# with the lower layers blocked and every other net held, so that its guides leave the crowded place;
# (3) both. A leaf net gets one try alone. A net that has used its ladder stays as it is, and the
# grade check reports it.
# The spacing pass mends gaps below the trunk rule's spacing. The detailed router draws a trunk net's
# via stack and wire patches at a pin under the default rule (DEF TAPER): its checker exempts tapered
# shapes from a non-default rule's spacing, and detailed_route has no setting to stop the tapering in
# this build. The ordinary neighbour of each such gap is routed again, with the trunk net held and a
# routing obstruction round the shapes of every trunk net nearby, wider than them by the rule's spacing
# less the layer's, so that the router keeps the layer's spacing from the obstruction and the rule's
# from the trunk net.
read_db $::env(LAYERS_ODB)
source $::env(KIVIUQ_ROOT)/flow/hold.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set pass $::env(LAYERS_PASS)
set reports $::env(LAYERS_REPORTS)
file mkdir $reports

proc ::amc::near_pin {box pins reach} {
  lassign $box x0 y0 x1 y1
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 <= $px1 + $reach && $px0 - $reach <= $x1 && $y0 <= $py1 + $reach && $py0 - $reach <= $y1} {
      return 1
    }
  }
  return 0
}

# Clock nets on the wrong layers
# Trunk nets carry the trunk rule and leaf nets none, as the clock tree step assigns them.
proc ::amc::layer_misses {pass} {
  set reach [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {$trunk != ($pass eq "trunk")} {
      continue
    }
    set pins [::amc::pin_boxes $net]
    foreach shape [::amc::wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        set layer [[[lindex $shape 1] getTopLayer] getName]
        if {!$trunk && $layer in {Metal4 Metal5 TopMetal1 TopMetal2}} {
          lappend misses $net
          break
        }
        continue
      }
      set layer [[lindex $shape 1] getName]
      if {$trunk ? ($layer ni {Metal4 Metal5} && ![::amc::near_pin [lrange $shape 2 5] $pins $reach]) : \
          ($layer in {Metal4 Metal5 TopMetal1 TopMetal2})} {
        lappend misses $net
        break
      }
    }
  }
  return $misses
}

# A pass that is not kept lists the nets of its faults, and the next passes of the kind leave them
# out. The list holds each such net with the ladder step it last had (0 for a pass of many nets).
set skip_file $reports/clock_layers_${pass}_skip.txt
set round [expr {[info exists ::env(LAYERS_ROUND)] ? $::env(LAYERS_ROUND) : 1}]
if {$round == 1} {
  file delete $skip_file
}
set steps [dict create]
if {[file exists $skip_file]} {
  set stream [open $skip_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] == 2} {
      dict set steps {*}$line
    } elseif {[llength $line]} {
      utl::error FLW 25 "Clock layers: unreadable line in $skip_file: $line"
    }
  }
  close $stream
}
set skip [dict keys $steps]
set last_step [expr {$pass eq "trunk" ? 3 : 1}]
# The next pass is started by the caller (CLOCK_LAYERS in flow/flow.mk) when this file names it. A
# session that started the next one itself stayed in memory meanwhile, about 7 GB each.
set next_file $reports/clock_layers_${pass}_next.txt
file delete $next_file
proc ::amc::next_pass {round left} {
  if {$left && $round < 12} {
    set stream [open $::next_file w]
    puts $stream [expr {$round + 1}]
    close $stream
  }
  exit
}
# Spacing pass: the nets facing a trunk net below its rule's spacing, and the shapes to keep away from
set keepouts {}
set patches ""
if {$pass eq "spacing"} {
  source $::env(KIVIUQ_ROOT)/flow/spacing.tcl
  write_def $reports/clock_layers_$pass.def
  set patches [::amc::def_patches $reports/clock_layers_$pass.def]
  file delete $reports/clock_layers_$pass.def
  set trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] ? $net : [continue]}}]
  set misses {}
  set reach [expr {round(1.0 * $units)}]
  foreach fault [::amc::spacing_faults $trunks $patches] {
    lassign $fault trunk_name other_name layer_name gap required x y
    puts [format "Clock layers: trunk spacing fault %s %s %s gap %.3f um, needs %.3f um, at (%.3f, %.3f)" {*}$fault]
    set trunk [$block findNet $trunk_name]
    set other [$block findNet $other_name]
    if {$trunk eq "NULL" || $other eq "NULL"} {
      utl::error FLW 24 "Clock layers: nets $trunk_name and $other_name of a spacing fault not found"
    }
    # A supply strap is never routed again: the fault stays, and the gate below does not see it.
    if {[$other isSpecial]} {
      puts "Clock layers: $other_name is a special net, so this gap is left as it is"
      continue
    }
    if {$other ni $misses} {
      lappend misses $other
    }
  }
  # Held, a trunk net is fixed shapes to the router, which then keeps only the layer's spacing from any
  # of them (in a first try, obstructions round the shapes at the gaps alone moved one gap 5 um along
  # the same trunk net). So every shape of a trunk net within 2 um of the area of a net to be routed
  # again gets its obstruction, on each layer where the rule's spacing exceeds the layer's.
  set areas {}
  foreach net $misses {
    set boxes [concat [lmap guide [$net getGuides] {set box [$guide getBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] \
      [::amc::pin_boxes $net]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set margin [expr {2 * $reach}]
    lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  foreach trunk $trunks {
    if {$trunk in $misses} {
      continue
    }
    foreach box [::amc::net_boxes $trunk $patches] {
      lassign $box layer x0 y0 x1 y1
      set bloat [expr {[::amc::rule_spacing $trunk $layer] - [$layer getSpacing]}]
      if {$bloat <= 0} {
        continue
      }
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $ax0 <= $x1 && $y0 <= $ay1 && $ay0 <= $y1} {
          lappend keepouts [list $layer [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
          break
        }
      }
    }
  }
} else {
  set misses [::amc::layer_misses $pass]
}
set targets [lmap net $misses {expr {[$net getName] in $skip ? [continue] : $net}}]
# Once only left-out nets remain, the first of them with a step left is tried again alone, with the
# next step of its ladder.
set step 0
if {![llength $targets] && [llength $misses]} {
  foreach net $misses {
    if {[dict get $steps [$net getName]] < $last_step} {
      set step [expr {[dict get $steps [$net getName]] + 1}]
      set targets [list $net]
      break
    }
  }
  if {![llength $targets]} {
    puts "Clock layers: pass $round, [llength $misses] $pass nets left after every step of their ladder:\
      [join [lmap net $misses {$net getName}]]"
    exit
  }
  puts "Clock layers: [[lindex $targets 0] getName] tried again alone, step $step"
}
set window 3.0
set near {}
if {$pass eq "trunk" && $step % 2 == 1} {
  set window 4.5
  # The trunk nets within 2 um of the target's wire below Metal4 away from its pins
  set target [lindex $targets 0]
  set pins [::amc::pin_boxes $target]
  set low {}
  foreach shape [::amc::wire_shapes $target] {
    if {[lindex $shape 0] ne "via" && [[lindex $shape 1] getName] ni {Metal4 Metal5} && \
        ![::amc::near_pin [lrange $shape 2 5] $pins [expr {round(5.0 * $units)}]]} {
      lappend low [lrange $shape 2 5]
    }
  }
  set gap [expr {round(2.0 * $units)}]
  foreach net [$block getNets] {
    if {$net eq $target || [$net getNonDefaultRule] eq "NULL" || [$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach shape [::amc::wire_shapes $net] {
      if {[lindex $shape 0] ne "via" && [::amc::near_pin [lrange $shape 2 5] $low $gap]} {
        lappend near $net
        break
      }
    }
  }
  lappend targets {*}$near
  puts "Clock layers: pin windows of $window um, and [llength $near] trunk nets near its wire below Metal4 routed again\
    with it: [join [lmap net $near {$net getName}]]"
}
puts "Clock layers: pass $round, [llength $misses] $pass nets [expr {$pass eq "spacing" ? "facing a trunk net too closely" : "on the wrong layers"}],\
  [llength $targets] to route again: [join [lrange [lmap net $targets {$net getName}] 0 19]]"
if {![llength $targets]} {
  exit
}

# Everything else held, the misses unrouted
set others {}
set names [dict create {*}[concat {*}[lmap net $targets {list [$net getName] 1}]]]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
    lappend others $net
  }
}
# The wires' patches come from a DEF of the database, since the path walk does not return them.
if {$patches eq ""} {
  write_def $reports/clock_layers_$pass.def
  set patches [::amc::def_patches $reports/clock_layers_$pass.def]
  file delete $reports/clock_layers_$pass.def
}
set held [::amc::hold_nets $others $patches]
foreach net $targets {
  odb::dbWire_destroy [$net getWire]
}
utl::report "Clock layers: [dict size $held] nets held"

# Lower layers blocked for the trunk outside windows round its pins (3 um, 4.5 um on some steps of the
# ladder), in bands across the die
set blockages {}
if {$pass eq "trunk"} {
  set margin [expr {round($window * $units)}]
  set die [$block getDieArea]
  set windows {}
  foreach net $targets {
    foreach pin [::amc::pin_boxes $net] {
      lassign $pin x0 y0 x1 y1
      lappend windows [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
        [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
    }
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set gaps {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend gaps [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap x0 x1
      if {$x0 > $x} {
        lappend bands [list $x $bottom $x0 $top]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend bands [list $x $bottom [$die xMax] $top]
    }
  }
  foreach name {Metal1 Metal2 Metal3} {
    set layer [$tech findLayer $name]
    foreach band $bands {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$band]
    }
  }
  utl::report "Clock layers: Metal1 to Metal3 blocked in [llength $bands] bands round [llength $windows] pin windows"
  # Steps 2 and 3 of the ladder: the global router routes the targets alone, with the held nets as
  # blockages and the lower layers blocked, on the flow's layers and capacities.
  if {$step >= 2} {
    source $::env(KIVIUQ_ROOT)/flow/routing.tcl
    global_route -allow_congestion
    utl::report "Clock layers: [llength $targets] nets routed globally again"
  }
} elseif {$pass eq "spacing"} {
  foreach keepout $keepouts {
    lappend blockages [odb::dbObstruction_create $block {*}$keepout]
  }
  utl::report "Clock layers: [llength $blockages] obstructions round trunk shapes near the gaps"
} else {
  # Leaf nets that the ECO routed again can have guides up to Metal5, which the router refuses above
  # its top layer (DRT-0155). Then the global router routes the misses alone on Metal2 and Metal3, and
  # it sees the held nets as blockages.
  set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
  set high_guides 0
  foreach net $targets {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 3} {
        incr high_guides
      }
    }
  }
  if {$high_guides} {
    utl::report "Clock layers: $high_guides guides above Metal3, so the misses are routed globally again"
    global_route -allow_congestion
  }
}
# The router's own pin access, in a session where most nets are special, wrote access points that it
# then could not find (DRT-0300), so the route step's access points are used as stored.
detailed_route -no_pin_access -output_drc $reports/clock_layers_$pass.rpt -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
source $::env(KIVIUQ_ROOT)/flow/routing.tcl
::amc::restore_nets $held $::env(LAYERS_ODB)

# The result must be routed, clean (by the router, the antenna check and the spacing check of
# flow/spacing.tcl) and on the grade's layers, else the database stays as it was.
set open [lmap net $targets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
set stream [open $reports/clock_layers_$pass.rpt]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $text]
set antennas [check_antennas -report_file $reports/clock_layers_${pass}_antennas.log]
# Held nets without their patches let the router pass too close to them (6 spacing faults in run
# signoff-08, which it did not report); the gaps are measured, patches included, as a guard.
source $::env(KIVIUQ_ROOT)/flow/spacing.tcl
write_def $reports/clock_layers_$pass.def
set spacing [::amc::spacing_faults $targets [::amc::def_patches $reports/clock_layers_$pass.def]]
file delete $reports/clock_layers_$pass.def
# A trunk net's gap to an ordinary signal net is left to the spacing pass, which routes that net again.
# In run signoff-18 the first ECO round's trunk pass met the same 0.328 um gap at a tapered via stack of
# clknet_5_7_0_clk_trunk_band_regs on every step of its ladder.
if {$pass eq "trunk"} {
  set faults $spacing
  set spacing {}
  foreach fault $faults {
    set other [$block findNet [lindex $fault 1]]
    if {$other ne "NULL" && ![$other isSpecial] && [$other getNonDefaultRule] eq "NULL" && [$other getSigType] ne "CLOCK"} {
      puts [format "Clock layers: gap left to the spacing pass %s %s %s gap %.3f um, needs %.3f um, at (%.3f, %.3f)" {*}$fault]
    } else {
      lappend spacing $fault
    }
  }
}
foreach fault $spacing {
  puts [format "Clock layers: spacing fault %s %s %s gap %.3f um, needs %.3f um, at (%.3f, %.3f)" {*}$fault]
}
# The spacing pass's gaps are all measured above, between its nets and every other net.
set left [expr {$pass eq "spacing" ? [lmap fault $spacing {$block findNet [lindex $fault 0]}] : [::amc::layer_misses $pass]}]
puts "Clock layers: [llength $targets] $pass nets routed again, [llength $open] open, $violations router violations,\
  $antennas antenna violations, [llength $spacing] spacing faults, [llength $left] [expr {$pass eq "spacing" ? "with gaps left" : "still on the wrong layers"}][expr {[llength $left] ? ": [join [lmap net $left {$net getName}]]" : ""}]"
if {[llength $open] || $violations || $antennas || [llength $spacing]} {
  set faulty $open
  set target_names [lmap net $targets {$net getName}]
  foreach net $targets {
    if {[string first "net:[$net getName]" $text] >= 0} {
      lappend faulty [$net getName]
    }
  }
  foreach fault $spacing {
    foreach name [lrange $fault 0 1] {
      if {$name in $target_names} {
        lappend faulty $name
      }
    }
  }
  # A net tried alone is listed with its step even where the faults name only its neighbours.
  if {$step} {
    lappend faulty [[lindex $targets 0] getName]
  }
  foreach name [lsort -unique $faulty] {
    dict set steps $name [expr {$name eq [[lindex $targets 0] getName] ? $step : ([dict exists $steps $name] ? [dict get $steps $name] : 0)}]
  }
  set stream [open $skip_file w]
  dict for {name net_step} $steps {
    puts $stream [list $name $net_step]
  }
  close $stream
  puts "Clock layers: the $pass pass is not kept, and [llength [lsort -unique $faulty]] nets are left out of the next"
  # The router repeats itself on the same nets, so a spacing pass that is not kept is not tried again.
  ::amc::next_pass $round [expr {$pass ne "spacing"}]
}
write_db $::env(LAYERS_ODB)
::amc::next_pass $round [llength $left]
