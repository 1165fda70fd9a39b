# Floorplan, grade and scan check of the placed design against flow/setup.tcl and the spare plan
# Run by openroad with FLOORPLAN_ODB (the stock step's 2_1_floorplan.odb), PLACED_ODB and KIVIUQ_ROOT set,
# and PLACED_GLOBAL=1 for a global placement.
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
::amc::load $::env(PLACED_ODB)

set failures {}
set passes 0
proc check {condition message} {
  upvar failures failures passes passes
  if {[uplevel 1 [list expr $condition]]} {
    incr passes
  } else {
    lappend failures $message
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline and utilization at the floorplan
# The floorplan database holds the synthesized cells after buffer removal and before scan, which is
# what the utilization target counts.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $cell_area $macro_area]
puts [format "outline: starting utilization %.2f%% against the target %.0f%%, %+.2f points" [expr {100.0 * $utilization}] \
  [expr {100.0 * $::amc::utilization}] [expr {100.0 * ($utilization - $::amc::utilization)}]]
check {abs($utilization - $::amc::utilization) <= 0.005} \
  [format "utilization at the floorplan is %.2f%%, the target %.0f%% +/- 0.5" [expr {100.0 * $utilization}] [expr {100.0 * $::amc::utilization}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - $::amc::die_aspect) <= 0.005} [format "die aspect %.4f, not %.1f" $aspect $::amc::die_aspect]
set outline_same [expr {[$die xMax] == [[$floorplan getDieArea] xMax] && [$die yMax] == [[$floorplan getDieArea] yMax] \
  && [$core xMin] == [[$floorplan getCoreArea] xMin] && [$core yMax] == [[$floorplan getCoreArea] yMax]}]
check $outline_same "die or core changed after the floorplan"

# Pinned outline
# The die and core of both databases are exactly those of flow/setup.tcl, the core being the die less
# its margins.
set die_width [expr {round($::amc::die_width * $units)}]
set die_height [expr {round($::amc::die_height * $units)}]
set margin_x [expr {round($::amc::core_margin_x * $units)}]
set margin_y [expr {round($::amc::core_margin_y * $units)}]
set pinned [dict create die [list 0 0 $die_width $die_height] \
  core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]]
foreach {stage stage_block} [list floorplan $floorplan placement $block] {
  foreach {area method} {die getDieArea core getCoreArea} {
    set box [$stage_block $method]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    check {$found eq [dict get $pinned $area]} [format "%s %s is (%s) um, pinned at (%s) um" $stage $area \
      [join [lmap value $found {format %.2f [um $value]}] " "] [join [lmap value [dict get $pinned $area] {format %.2f [um $value]}] " "]]
  }
}

# Macro rows
set origins [::amc::macro_origins [um [$core dx]] [um [$core dy]]]
set macro_box {}
foreach entry $::amc::macro_plan {
  lassign $entry pattern master row column orientation
  if {[catch {::amc::macro $pattern $master} inst]} {
    lappend failures "macro $pattern: $inst"
    continue
  }
  set box [$inst getBBox]
  dict set macro_box $pattern $box
  lassign [dict get $origins $pattern] x y
  check {[$inst getOrient] eq $orientation} "macro [$inst getName] is [$inst getOrient], the plan has $orientation"
  check {abs([um [expr {[$box xMin] - [$core xMin]}]] - $x) < 0.01 && abs([um [expr {[$box yMin] - [$core yMin]}]] - $y) < 0.01} \
    [format "macro [$inst getName] at (%.2f, %.2f) in the core, the plan has (%.2f, %.2f)" \
      [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] $x $y]
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro [$inst getName] is not fixed"
}

# Spine
# The gaps of the three two-macro rows line up and keep their width, and clk enters at the foot.
set gaps {}
foreach {west east} {*u_hist*u_hist_amp* *u_hist*u_hist_phase* *u_accum*u_spec_power* *u_accum*u_spec_env* \
    *u_fft*u_delay128* *u_fft*u_delay64*} {
  if {[dict exists $macro_box $west] && [dict exists $macro_box $east]} {
    lappend gaps [list [[dict get $macro_box $west] xMax] [[dict get $macro_box $east] xMin]]
  }
}
foreach gap $gaps {
  lassign $gap lower upper
  check {$lower == [lindex $gaps 0 0] && $upper == [lindex $gaps 0 1]} "spine gaps do not line up"
  check {abs([um [expr {$upper - $lower}]] - $::amc::spine_gap) < 0.5} [format "spine gap %.2f um" [um [expr {$upper - $lower}]]]
}
lassign [lindex $gaps 0] spine_lower spine_upper

# Keep-outs
# Every pin edge has its hard blockage, the spine gaps their soft ones, and no cell sits in a keep-out.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach entry $::amc::macro_plan {
  lassign $entry pattern master row column orientation
  if {![dict exists $macro_box $pattern]} {
    continue
  }
  set box [dict get $macro_box $pattern]
  set edge [expr {$orientation eq "R0" ? [$box yMin] : [$box yMax]}]
  set found 0
  foreach keepout $hard {
    if {[$keepout xMin] <= [$box xMin] && [$keepout xMax] >= [$box xMax] && ([$keepout yMin] == $edge || [$keepout yMax] == $edge)
        && [$keepout getDY] >= round($::amc::pin_keepout * $units)} {
      set found 1
    }
  }
  check $found "macro $pattern has no keep-out along its pin edge"
}
check {$soft >= 3} "$soft soft blockages, the three spine gaps need one each"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout [concat $hard [dict values $macro_box]] {
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
# A global placement (PLACED_GLOBAL=1) still has cells over the macros' edges and keep-outs, which
# legalization moves out, so there they are counted and not judged.
if {[info exists ::env(PLACED_GLOBAL)] && $::env(PLACED_GLOBAL)} {
  puts "keep-outs: $intruders cells in a macro or a keep-out before legalization, not judged"
} else {
  check {$intruders == 0} "$intruders cells in a macro or a keep-out"
}

# Pins
# Samples at the main band on their own edges; clocks, resets, ring and test on the south edge, with the
# ring and test pins east of the south macros.
set band_bottom [[dict get $macro_box *u_tree*u_table*] yMax]
set band_top [[dict get $macro_box *u_accum*u_spec_power*] yMin]
set south_end [[dict get $macro_box *u_hist*u_hist_phase*] xMax]
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend failures "pin $name is not placed"
    continue
  }
  set box [$bterm getBBox]
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
  if {[string match in_* $name]} {
    check {[$box xMin] == [$die xMin] && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top} "pin $name is not on the west edge at the main band"
  } elseif {[string match out_* $name]} {
    check {[$box xMax] == [$die xMax] && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top} "pin $name is not on the east edge at the main band"
  } else {
    check {[$box yMin] == [$die yMin]} "pin $name is not on the south edge"
    if {[string match ring* $name] || [string match scan* $name]} {
      check {[$box xMin] > $south_end} "pin $name is not in the south-east corner"
    }
  }
}
set clock_pin [[$block findBTerm clk] getBBox]
check {[$clock_pin xMin] >= $spine_lower && [$clock_pin xMax] <= $spine_upper} "clk is not at the foot of the spine"

# Layers
# Signals stay on Metal1 to Metal5, the grid's pins are on TopMetal1, and TopMetal2 is left to the chip.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [dict keys $pin_layers] {
  check {$layer in $signal_layers} "a signal pin is on $layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend failures "supply wire of [$net getName] on TopMetal2"
          break
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          check {[[$shape getTechLayer] getName] eq "TopMetal1"} "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [[$net getWire] getShapes] {expr {[$shape getTechLayer] eq "NULL" ? "" : [[$shape getTechLayer] getName]}}]] {
      check {$layer eq "" || $layer in $signal_layers} "net [$net getName] is routed on $layer"
    }
  }
}
set routing [open $::env(KIVIUQ_ROOT)/flow/routing.tcl]
set routing_text [read $routing]
close $routing
check {[regexp {set_routing_layers -signal Metal2-Metal5 } $routing_text]} "the flow does not route signals on Metal2 to Metal5"

# Clock trunk rule of the grade
set rule [$block findNonDefaultRule clock_trunk]
check {$rule ne "NULL"} "no clock_trunk rule in the database"
if {$rule ne "NULL"} {
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    check {$layer_rule ne "NULL" && [$layer_rule getWidth] == 2 * [$layer getWidth] && [$layer_rule getSpacing] == 2 * [$layer getSpacing]} \
      "clock_trunk on $name is not at double width and spacing"
  }
}

# Scan
# Spare flops are left out of the scan flops by name, and they must be exactly the planned clusters' flops.
set scan_flops 0
set plain_flops 0
set spares {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name] && [string match $::amc::spare_prefix* [$inst getName]]} {
    lappend spares [$inst getName]
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
set planned [lmap cluster [::amc::spare_plan] {expr {"[lindex $cluster 0]_flop_0"}}]
puts "scan: $scan_flops scan flops, $plain_flops plain flops, [llength $spares] spare flops, [llength $planned] planned clusters"
check {$scan_flops > 0 && $plain_flops == 0} "$plain_flops flops are not scan flops"
check {[llength $spares] == [llength $planned]} "[llength $spares] spare flops, the plan has [llength $planned] clusters"
foreach name $spares {
  check {$name in $planned} "spare flop $name is not the flop of a planned cluster"
}

# Chains
# Stitching follows placement. Until a scan_out port is driven by a flop, the chains are reported as not
# stitched and not judged.
proc scan_source {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    # Step back over lockup latches and repair or hold buffers
    if {![regexp {^sg13g2_(dllrq|buf_|dlygate)} $master -> cell]} {
      break
    }
    set net [[$inst findITerm [expr {$cell eq "dllrq" ? "D" : "A"}]] getNet]
  }
  return ""
}
set chains {}
set chained_spares 0
for {set index 0} {$index < 8} {incr index} {
  set flop [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$flop eq ""} {
    continue
  }
  set length 0
  while {$flop ne "" && $length <= $scan_flops} {
    incr length
    if {[string match $::amc::spare_prefix* [$flop getName]]} {
      incr chained_spares
    }
    set flop [scan_source [[$flop findITerm SCD] getNet]]
  }
  lappend chains $length
}
if {![llength $chains]} {
  puts "chains: not stitched yet, not judged"
} else {
  puts "chains: [llength $chains], lengths $chains"
  check {[llength $chains] == 8} "[llength $chains] chains, not 8"
  check {[tcl::mathfunc::max {*}$chains] - [tcl::mathfunc::min {*}$chains] <= 1} "chain lengths $chains differ by more than one"
  check {[tcl::mathop::+ {*}$chains] == $scan_flops} "chains hold [tcl::mathop::+ {*}$chains] of $scan_flops scan flops"
  check {$chained_spares == 0} "$chained_spares spare flops on the chains"
}

# Region density
# Cell area over the free area of each region between the macro rows, against the plan's 60% ceiling.
set core_left [$core xMin]
set core_right [$core xMax]
set west_end [[dict get $macro_box *u_hist*u_hist_amp*] xMin]
set east_end [[dict get $macro_box *u_fft*u_delay64*] xMax]
set tree [dict get $macro_box *u_tree*u_table*]
set regions [list \
  "west corridor" [list $core_left [$core yMin] $west_end [$core yMax]] \
  "east strip" [list $east_end [$core yMin] $core_right [$core yMax]] \
  "north channel" [list $west_end [[dict get $macro_box *u_accum*u_spec_power*] yMax] $east_end [[dict get $macro_box *u_fft*u_delay128*] yMin]] \
  "main band" [list $west_end $band_bottom $east_end $band_top] \
  "south tier" [list $west_end [$tree yMin] [$tree xMin] [$tree yMax]] \
  "south channel" [list $west_end [[dict get $macro_box *u_hist*u_hist_amp*] yMax] $east_end [$tree yMin]]]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells [$inst getBBox]
  }
}
foreach {name region} $regions {
  lassign $region x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach box [concat $hard [dict values $macro_box]] {
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - double($overlap_x) * $overlap_y}]
    }
  }
  set used 0.0
  foreach box $cells {
    set overlap_x [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set overlap_y [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + double($overlap_x) * $overlap_y}]
    }
  }
  set density [expr {$free > 0 ? $used / $free : 0.0}]
  puts [format "region %-14s %8.0f um2 free %8.0f um2 cells %5.1f%%" $name [expr {$free / $units / $units}] [expr {$used / $units / $units}] [expr {100.0 * $density}]]
  check {$density <= 0.60} [format "region $name at %.1f%%, above 60%%" [expr {100.0 * $density}]]
}

# Grade in the committed SDC
# The SDC is read at each corner role and written back, and every derate (cell or net, early or late,
# clock or data) is compared with the grade. OpenSTA keeps the last value of each derate, and each role
# sets all of them.
set ::MODE func
set scratch $::env(KIVIUQ_ROOT)/build/flow/check
file mkdir $scratch
foreach role {typical fast slow} {
  set ::SIGNOFF_ROLE $role
  read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
  write_sdc -no_timestamp $scratch/grade_$role.sdc
  set stream [open $scratch/grade_$role.sdc]
  set written [read $stream]
  close $stream

  set derates {}
  foreach {all options value} [regexp -all -inline -line {^set_timing_derate (.*) ([0-9.]+)$} $written] {
    set kinds [lmap kind {cell net} {expr {"-${kind}_delay" in $options || ("-cell_delay" ni $options && "-net_delay" ni $options) ? $kind : [continue]}}]
    set paths [lmap path {clock data} {expr {"-$path" in $options || ("-clock" ni $options && "-data" ni $options) ? $path : [continue]}}]
    set edge [expr {"-early" in $options ? "early" : "late"}]
    foreach kind $kinds {
      foreach path $paths {
        dict set derates "$kind $edge $path" $value
      }
    }
  }
  set aged [expr {$role eq "typical" ? 1.05 : 1.1235}]
  set aged_data [expr {$role eq "slow" ? 1.1235 : 1.05}]
  set expected [dict create "cell late clock" $aged "cell late data" $aged_data "net late clock" 1.05 "net late data" 1.05]
  foreach path {clock data} {
    dict set expected "cell early $path" 0.95
    dict set expected "net early $path" 0.95
  }
  dict for {key value} $expected {
    check {[dict exists $derates $key] && abs([dict get $derates $key] - $value) < 1e-4} "$role: $key derate is not $value"
  }
  check {[regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $written -> data] && $data <= 1.0} "$role: data transition limit above 1.0 ns"
  check {[regexp -line {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{clk\}\]$} $written -> clock] && $clock <= 0.4} "$role: clock transition limit above 0.4 ns"
}

# Verdict
puts "check_floorplan: $passes passed, [llength $failures] failed"
foreach failure $failures {
  puts "  FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
