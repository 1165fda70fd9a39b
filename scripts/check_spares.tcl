# Spare clusters of a database against the spare plan, at global placement or on the final database
# Run by openroad with SPARES_ODB, KIVIUQ_ROOT and SPARES_STAGE (global or final) set.
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
set stage $::env(SPARES_STAGE)
if {$stage ni {global final}} {
  error "check_spares: SPARES_STAGE is '$stage', not global or final"
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::amc::spare_prefix
proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# One verdict line per item, then the first problems under it
set passed 0
set failed 0
proc verdict {item problems summary} {
  global passed failed
  if {![llength $problems]} {
    puts "PASS $item: $summary"
    incr passed
    return
  }
  set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
  puts "FAIL $item: [lindex $problems 0]$more"
  foreach problem [lrange $problems 1 19] {
    puts "  $problem"
  }
  incr failed
}

# Cells the plan expects: name -> cluster, kind, master
set plan [::amc::spare_plan]
lassign [::amc::spare_tie_split] high_ties low_ties
set expected {}
set point {}
foreach cluster $plan {
  lassign $cluster name region x y
  dict set point $name [list $x $y]
  foreach kind $::amc::spare_kinds {
    lassign $kind kind_name master count
    for {set index 0} {$index < $count} {incr index} {
      dict set expected ${name}_${kind_name}_$index [list $name $kind_name $master]
    }
  }
  for {set index 0} {$index < $high_ties} {incr index} {
    dict set expected ${name}_tiehigh_$index [list $name tiehigh sg13g2_tiehi]
  }
  for {set index 0} {$index < $low_ties} {incr index} {
    dict set expected ${name}_tielow_$index [list $name tielow sg13g2_tielo]
  }
}
set per_cluster [expr {[dict size $expected] / max(1, [llength $plan])}]
puts "check_spares: stage $stage, $::env(SPARES_ODB), [llength $plan] clusters planned"

# Clusters and their cells
set problems {}
if {![llength $plan]} {
  lappend problems "the plan holds no cluster"
}
set found {}
set outside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} {
    continue
  }
  if {![dict exists $expected $name]} {
    lappend outside "$name ([[$inst getMaster] getName]) is outside the plan"
    continue
  }
  dict set found $name $inst
}
set missing_clusters 0
foreach cluster $plan {
  set cluster_name [lindex $cluster 0]
  set names [dict keys $expected ${cluster_name}_*]
  set present [lmap name $names {expr {[dict exists $found $name] ? $name : [continue]}}]
  if {![llength $present]} {
    lappend problems "$cluster_name is missing"
    incr missing_clusters
    continue
  }
  foreach name $names {
    if {![dict exists $found $name]} {
      lappend problems "$name is missing"
      continue
    }
    set master [[[dict get $found $name] getMaster] getName]
    set planned [lindex [dict get $expected $name] 2]
    if {$master ne $planned} {
      lappend problems "$name is $master, the plan has $planned"
    }
  }
}
set problems [concat $problems $outside]
verdict clusters $problems \
  "[expr {[llength $plan] - $missing_clusters}] of [llength $plan] clusters, [dict size $found] cells\
  ($per_cluster per cluster, $high_ties high and $low_ties low ties), none outside the plan"

# Spare cells against macros, keep-outs and the spine
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
}
set keepouts {}
set spine_west {}
set spine_east {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend spine_west [$box xMin]
    lappend spine_east [$box xMax]
  } else {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstacles [lmap macro $macros {list "macro [lindex $macro 0]" [lindex $macro 1]}]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  lappend obstacles [list "keep-out at ([um $x0], [um $y0])" $box]
}
if {$stage eq "global"} {
  if {[llength $spine_west]} {
    lappend obstacles [list "the spine" [list [tcl::mathfunc::min {*}$spine_west] [$core yMin] \
      [tcl::mathfunc::max {*}$spine_east] [$core yMax]]]
  }
}

set problems {}
if {$stage eq "global" && ![llength $spine_west]} {
  lappend problems "no soft blockage marks the spine"
}
lassign [::amc::spare_footprint] half_width half_height
set overhang 0
set overhang_cell ""
set offset 0
set offset_cell ""
dict for {name inst} $found {
  set box [$inst getBBox]
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
    continue
  }
  if {$stage eq "final" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend problems "$name is [$inst getPlacementStatus], not LOCKED"
  }
  foreach obstacle $obstacles {
    lassign $obstacle what obstacle_box
    if {[::amc::spare_overlaps $cell_box [list $obstacle_box]]} {
      lappend problems "$name overlaps $what"
    }
  }

  # Distance from the cluster point
  lassign [dict get $point [lindex [dict get $expected $name] 0]] x y
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spread [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
  if {$spread > $offset} {
    set offset $spread
    set offset_cell $name
  }
  if {$stage eq "global"} {
    if {abs($centre_x - $x) > $half_width || abs($centre_y - $y) > $half_height} {
      lappend problems "$name at ([um $centre_x], [um $centre_y]) is outside the footprint of its cluster point\
        ([um $x], [um $y])"
    }
    set past [expr {max($x - $half_width - [$box xMin], [$box xMax] - $x - $half_width,
      $y - $half_height - [$box yMin], [$box yMax] - $y - $half_height)}]
    if {$past > $overhang} {
      set overhang $past
      set overhang_cell $name
    }
  }
}
if {$stage eq "global"} {
  verdict placement $problems "every cell centre within its cluster footprint\
    (+/- [um $half_width] x [um $half_height] um), none on a macro, keep-out or the spine"
  if {$overhang > 0} {
    puts "  largest overhang of a cell past its footprint [um $overhang] um, $overhang_cell"
  }
} else {
  verdict placement $problems "every cell placed and LOCKED, none on a macro or keep-out"
  puts "  largest offset of a cell centre from its cluster point [um $offset] um, $offset_cell"
}

# Ties
# Every spare input hangs on a net whose only driver is a tie of its own cluster, at the plan's level.
proc drivers {net} {
  set result [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend result "port [$bterm getName]"
    }
  }
  return $result
}
set problems {}
set tied {high 0 low 0}
dict for {name inst} $found {
  lassign [dict get $expected $name] cluster kind
  if {$kind in {tiehigh tielow}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set level [expr {"$kind/$pin" in $::amc::spare_high_pins ? "high" : "low"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$name/$pin is on no net"
      continue
    }
    set driver [drivers $net]
    if {[llength $driver] != 1} {
      lappend problems "$name/$pin is on net [$net getName] with [llength $driver] drivers"
      continue
    }
    set driver [lindex $driver 0]
    if {![dict exists $found $driver] || [lindex [dict get $expected $driver] 0] ne $cluster
        || [lindex [dict get $expected $driver] 1] ni {tiehigh tielow}} {
      lappend problems "$name/$pin is driven by $driver, not by a tie of $cluster"
      continue
    }
    if {[lindex [dict get $expected $driver] 1] ne "tie$level"} {
      lappend problems "$name/$pin is on $driver, the plan ties it $level"
      continue
    }
    dict incr tied $level
  }
}
set ties {high 0 low 0}
set loads_most 0
dict for {name inst} $found {
  lassign [dict get $expected $name] cluster kind
  if {$kind ni {tiehigh tielow}} {
    continue
  }
  dict incr ties [string range $kind 3 end]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    lappend problems "$name drives no net"
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set loads_most [expr {max($loads_most, [llength $loads])}]
  if {[llength $loads] > $::amc::spare_tie_fanout} {
    lappend problems "$name drives [llength $loads] inputs, more than $::amc::spare_tie_fanout"
  }
  if {![llength $loads]} {
    lappend problems "$name drives no input"
  }
  foreach iterm $loads {
    set load [[$iterm getInst] getName]
    if {![dict exists $found $load] || [lindex [dict get $expected $load] 0] ne $cluster} {
      lappend problems "$name drives $load/[[$iterm getMTerm] getName] outside its cluster"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend problems "$name is on port [$bterm getName]"
  }
}
set inputs [expr {[dict get $tied high] + [dict get $tied low]}]
verdict ties $problems "[expr {[dict get $ties high] + [dict get $ties low]}] ties ([dict get $ties high] high,\
  [dict get $ties low] low) drive $inputs spare inputs ([dict get $tied high] high, [dict get $tied low] low),\
  at most $loads_most per tie, the limit $::amc::spare_tie_fanout"

# Outputs
set problems {}
set outputs 0
dict for {name inst} $found {
  if {[lindex [dict get $expected $name] 1] in {tiehigh tielow}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        lappend loads "port [$bterm getName]"
      }
    }
    if {[llength $loads]} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives [lindex $loads 0] ([llength $loads] in all)"
    }
  }
}
verdict outputs $problems "$outputs spare outputs unloaded"

# Scan and clock nets
# Nets from scan_en and scan_in through buffers and along the chains (scan data to Q), and nets back
# from scan_out through buffers
proc buffer_output {inst} {
  if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}
set scan_nets {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_en|scan_in)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set net [lindex $queue $head]
  if {[dict exists $scan_nets [$net getName]]} {
    continue
  }
  dict set scan_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD" || [string match sg13g2_dll* $master] && $pin eq "D"} {
      set next [[$inst findITerm Q] getNet]
    } else {
      set next [buffer_output $inst]
    }
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    dict set scan_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [buffer_output [$driver getInst]] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set problems {}
if {![dict size $scan_nets]} {
  lappend problems "no net reaches scan_en, scan_in or scan_out"
}
set flops 0
dict for {name inst} $found {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$net getSigType] eq "CLOCK"} {
      lappend problems "$name/$pin is on clock net [$net getName]"
    }
    if {[dict exists $scan_nets [$net getName]]} {
      lappend problems "$name/$pin is on scan net [$net getName]"
    }
  }
  lassign [dict get $expected $name] cluster kind
  if {$kind ne "flop"} {
    continue
  }
  set inactive 1
  foreach {pin level} {SCD low SCE low CLK low RESET_B high} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "" : [drivers $net]}]
    set tie [list $cluster tie$level sg13g2_tie[string range $level 0 1]]
    if {[llength $driver] != 1 || ![dict exists $found [lindex $driver 0]]
        || [dict get $expected [lindex $driver 0]] ne $tie} {
      lappend problems "spare flop $name/$pin is not on a $level tie of $cluster"
      set inactive 0
    }
  }
  incr flops $inactive
}
verdict "scan and clock" $problems "no spare pin on a clock net or on the [dict size $scan_nets] scan nets,\
  $flops spare flops with SCD, SCE and CLK on low ties and RESET_B on a high tie of their own cluster"

# Legalized places
# With SPARES_LEGAL_ODB, the database that legalization wrote, every spare keeps its master, place and
# orientation from there to the final database.
if {$stage eq "final" && [info exists ::env(SPARES_LEGAL_ODB)]} {
  set legal_db [odb::dbDatabase_create]
  odb::read_db $legal_db $::env(SPARES_LEGAL_ODB)
  set legal {}
  foreach inst [[[$legal_db getChip] getBlock] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      dict set legal [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set problems {}
  if {![dict size $legal]} {
    lappend problems "the legalized database holds no spare"
  }
  dict for {name place} $legal {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name was removed after legalization"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend problems "$name changed after legalization: [lindex $place 0] at [um [lindex $place 1]] [um [lindex $place 2]]\
        [lindex $place 3], now [[$inst getMaster] getName] at [um [lindex [$inst getLocation] 0]]\
        [um [lindex [$inst getLocation] 1]] [$inst getOrient]"
    }
  }
  verdict legalized $problems "[dict size $legal] spare cells keep their masters, places and orientations since legalization"
}

# Reach
# Distance from every register to the nearest cluster in rectilinear steps over a grid of 4 um squares
# in the core, round the macros, which block Metal1 to Metal4. A square whose centre lies in a macro is
# blocked. Both ends add their offset to the centre of the square they take, so the figure errs long.
# The flood runs in a proc because Tcl runs the loop about five times faster there than at top level.
proc flood {columns lines blocked sources} {
  set size [expr {$columns * $lines}]
  set distance [lrepeat $size -1]
  set owner [lrepeat $size -1]
  foreach index $blocked {
    lset distance $index -2
  }
  set queue {}
  foreach {index cluster} $sources {
    if {[lindex $distance $index] == -1} {
      lset distance $index 0
      lset owner $index $cluster
      lappend queue $index
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set index [lindex $queue $head]
    set next [expr {[lindex $distance $index] + 1}]
    set cluster [lindex $owner $index]
    set column [expr {$index % $columns}]
    set neighbours {}
    if {$column > 0} {
      lappend neighbours [expr {$index - 1}]
    }
    if {$column < $columns - 1} {
      lappend neighbours [expr {$index + 1}]
    }
    if {$index >= $columns} {
      lappend neighbours [expr {$index - $columns}]
    }
    if {$index < $size - $columns} {
      lappend neighbours [expr {$index + $columns}]
    }
    foreach neighbour $neighbours {
      if {[lindex $distance $neighbour] == -1} {
        lset distance $neighbour $next
        lset owner $neighbour $cluster
        lappend queue $neighbour
      }
    }
  }
  return [list $distance $owner]
}

# Square for a point: of the reached squares within two, the one nearest a cluster with the offset
# counted, as {index offset}
proc square_at {x y} {
  global grid_x grid_y pitch columns lines distance
  set column [expr {min($columns - 1, max(0, int(floor(($x - $grid_x) / double($pitch)))))}]
  set line [expr {min($lines - 1, max(0, int(floor(($y - $grid_y) / double($pitch)))))}]
  set best {}
  for {set l [expr {max(0, $line - 2)}]} {$l <= min($lines - 1, $line + 2)} {incr l} {
    for {set c [expr {max(0, $column - 2)}]} {$c <= min($columns - 1, $column + 2)} {incr c} {
      set index [expr {$l * $columns + $c}]
      set steps [lindex $distance $index]
      if {$steps < 0} {
        continue
      }
      set offset [expr {round(abs($grid_x + ($c + 0.5) * $pitch - $x) + abs($grid_y + ($l + 0.5) * $pitch - $y))}]
      set total [expr {$steps * $pitch + $offset}]
      if {$best eq "" || $total < [lindex $best 2]} {
        set best [list $index $offset $total]
      }
    }
  }
  return [lrange $best 0 1]
}

if {$stage eq "final"} {
  set pitch [expr {4 * $units}]
  set columns [expr {[$core dx] / $pitch}]
  set lines [expr {[$core dy] / $pitch}]
  set grid_x [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
  set grid_y [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2}]
  set distance [lrepeat [expr {$columns * $lines}] 0]
  set blocked {}
  foreach macro $macros {
    lassign [lindex $macro 1] x0 y0 x1 y1
    set first_column [expr {max(0, ($x0 - $grid_x) / $pitch)}]
    set last_column [expr {min($columns - 1, ($x1 - $grid_x) / $pitch)}]
    set first_line [expr {max(0, ($y0 - $grid_y) / $pitch)}]
    set last_line [expr {min($lines - 1, ($y1 - $grid_y) / $pitch)}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set y [expr {$grid_y + ($line + 0.5) * $pitch}]
      if {$y <= $y0 || $y >= $y1} {
        continue
      }
      for {set column $first_column} {$column <= $last_column} {incr column} {
        set x [expr {$grid_x + ($column + 0.5) * $pitch}]
        if {$x > $x0 && $x < $x1} {
          lappend blocked [expr {$line * $columns + $column}]
          lset distance [lindex $blocked end] -2
        }
      }
    }
  }

  # Clusters stand where their cells are, at the mean of the cell centres
  set problems {}
  set sums {}
  dict for {name inst} $found {
    set box [$inst getBBox]
    dict lappend sums [lindex [dict get $expected $name] 0] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cluster_names [dict keys $sums]
  set sources {}
  set source_offsets {}
  set centres {}
  set cluster_index 0
  foreach cluster_name $cluster_names {
    set x 0.0
    set y 0.0
    foreach {cell_x cell_y} [dict get $sums $cluster_name] {
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    set count [expr {[llength [dict get $sums $cluster_name]] / 2}]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
    set square [square_at {*}[lindex $centres end]]
    if {$square eq ""} {
      lappend problems "$cluster_name stands in no free square"
      lappend source_offsets 0
    } else {
      lappend sources [lindex $square 0] $cluster_index
      lappend source_offsets [lindex $square 1]
    }
    incr cluster_index
  }
  set start [clock milliseconds]
  lassign [flood $columns $lines $blocked $sources] distance owner

  set reaches {}
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match $prefix* [$inst getName]]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set square [square_at [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {$square eq ""} {
      lappend problems "register [$inst getName] reaches no cluster"
      continue
    }
    lassign $square index offset
    set cluster_index [lindex $owner $index]
    set reach [expr {[lindex $distance $index] * $pitch + $offset + [lindex $source_offsets $cluster_index]}]
    lappend reaches [list $reach [$inst getName] $cluster_index]
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {![llength $reaches]} {
    lappend problems "no register reaches a cluster"
    verdict reach $problems ""
  } else {
    set reaches [lsort -integer -index 0 $reaches]
    set count [llength $reaches]
    set median [lindex $reaches [expr {($count + 1) / 2 - 1}] 0]
    set ninetieth [lindex $reaches [expr {int(ceil(0.9 * $count)) - 1}] 0]
    lassign [lindex $reaches end] largest register cluster_index
    set cluster_name [lindex $cluster_names $cluster_index]
    set limit [expr {round($::amc::spare_reach * $units)}]
    if {$largest > $limit} {
      set problems [linsert $problems 0 "largest [um $largest] um from $register to $cluster_name, above the limit\
        [um $limit] um"]
      foreach reach [lrange [lreverse $reaches] 1 end] {
        if {[lindex $reach 0] <= $limit} {
          break
        }
        lappend problems "[um [lindex $reach 0]] um from [lindex $reach 1] to [lindex $cluster_names [lindex $reach 2]]"
      }
    }
    verdict reach $problems "largest [um $largest] um from $register to $cluster_name, the limit [um $limit] um"
    set register_box [[$block findInst $register] getBBox]
    lassign [lindex $centres $cluster_index] x y
    puts "  register centre ([um [expr {([$register_box xMin] + [$register_box xMax]) / 2}]],\
      [um [expr {([$register_box yMin] + [$register_box yMax]) / 2}]]) um, cluster centre ([um $x], [um $y]) um"
    puts "  $registers registers, median [um $median] um, 90th percentile [um $ninetieth] um,\
      [expr {[llength $sources] / 2}] clusters, $columns x $lines squares of [um $pitch] um ([format %.1f $seconds] s)"
  }
}

# Verdict
set note [expr {$stage eq "global" ? ", reach is checked on the final database only" : ""}]
puts "check_spares: $passed passed, $failed failed$note"
if {$failed} {
  exit 1
}
