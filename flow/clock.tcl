# After the clock tree
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The read path from an SRAM's clock to its read registers leaves about 1.1 ns of the period, so each
# SRAM clock pin must be clocked no later than its read registers (design review R17). Those registers
# sit on gated branches, while the SRAM must stay on the free-running tree, so its pin gets a buffer of
# its own on the free-running net that lies three cells above the read registers' clock pins, counted
# from the head buffer, and nearest to the pin. The buffer stands at that net's driver and drives the
# long wire itself, which in run cts-04 cost 0.44 ns on the shared net. A gate counts as one cell
# although it is slower than a buffer, which only makes the SRAM earlier.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set head_net [$block findNet clk_trunk_band]

proc ::amc::clock_depth {net} {
  set depth 0
  while {[$net getName] ne "clk_trunk_band"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set input [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return -1
    }
    incr depth
  }
  return $depth
}

# Free-running clock nets below the head, with their depth
set free [dict create $head_net 0]
set frontier [list $head_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && ![dict exists $free $out]} {
          dict set free $out [expr {[dict get $free $net] + 1}]
          lappend next $out
        }
      }
    }
  }
  set frontier $next
}

# Depth of the first register that an SRAM output pin of the same port reaches through buffers and
# the enable multiplexers in front of the read registers
proc ::amc::read_depth {macro port} {
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${port}_DOUT* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set step 0} {$step < 4} {incr step} {
      set further {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set master [[[$load getInst] getMaster] getName]
          if {![$load isInputSignal]} {
            continue
          }
          if {[string match sg13g2_sdf* $master]} {
            return [::amc::clock_depth [[[$load getInst] findITerm CLK] getNet]]
          }
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
      set nets $further
    }
  }
  return -1
}

set count 0
foreach iterm $::amc::macro_clock_pins {
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set depth [::amc::read_depth $macro $port]
  if {$depth < 0} {
    set depth [::amc::read_depth $macro [expr {$port eq "A" ? "B" : "A"}]]
  }
  if {$depth < 0} {
    error "clock: no read register found for [$macro getName]"
  }
  set target [expr {max($depth - 3, 1)}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 1e18
  dict for {net level} $free {
    if {$level != $target} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set here [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "clock: no free-running net at depth $target for [$macro getName]"
  }
  set macro_buffer [odb::dbInst_create $block $buffer clkbuf_macro_$count]
  set macro_net [odb::dbNet_create $block clknet_macro_$count]
  $macro_net setSigType CLOCK
  [$macro_buffer findITerm A] connect $nearest
  [$macro_buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  lassign [[[$nearest getFirstOutput] getInst] getLocation] driver_x driver_y
  $macro_buffer setLocation $driver_x $driver_y
  $macro_buffer setPlacementStatus PLACED
  utl::report "Clock: [$macro getName]/[[$iterm getMTerm] getName] at depth [expr {$target + 1}], read registers at $depth"
  incr count
}
detailed_placement
utl::report "Clock: $count SRAM clock pins joined the free-running tree"

# Clock gate outputs
# The root buffer of each gated branch moves next to its gate, so that the one-drive gate sees a short
# wire and the root buffer drives the long one.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer} {
    lassign [$gate getLocation] gate_x gate_y
    [[lindex $loads 0] getInst] setLocation $gate_x $gate_y
  }
}

# Registers on upper levels
# The tree builder hangs a cluster of one register straight on the net above the leaf buffers. There it
# sees that net's long wire, 304.8 ps of slew at typical on u_fft.u_stage1.wait_valid[0] against 150 ps
# (run signoff-03), and it arrives one stage early. Each such pin moves to the nearest sibling leaf net
# with room within 100 um, or else to a leaf buffer of its own on the same net. That buffer stands on the
# way from the net's driver to the pin, at most 100 um from the pin as in a cluster of the builder. At
# the driver it left the pin 149.6 ps of slew at typical before routing (run cts-08), and at the pin the
# long wire stayed on the upper net and made that register the latest of the tree (run cts-07).
proc ::amc::clock_tree_cell {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|inv)_} $master]} {
    return 0
  }
  set output [$inst getFirstOutput]
  expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}
proc ::amc::clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}
}

set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set cells 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[::amc::clock_tree_cell $iterm]} {
      incr cells
    } elseif {[::amc::clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  if {$cells && [llength $sinks]} {
    lappend upper $net $sinks
  }
}

set moved 0
set own 0
foreach {net sinks} $upper {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![::amc::clock_tree_cell $iterm]} {
      continue
    }
    set leaf [[[$iterm getInst] getFirstOutput] getNet]
    set loads [lmap load [$leaf getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength [lmap load $loads {expr {[::amc::clock_tree_cell $load] ? $load : [continue]}}]]} {
      continue
    }
    lappend leaves $leaf [llength $loads]
  }
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set nearest ""
    set distance [expr {100 * [$block getDbUnitsPerMicron]}]
    foreach {leaf count} $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] driver_x driver_y
      set here [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {[dict get $leaves $leaf] < 8 && $here <= $distance} {
        set distance $here
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      set leaf_buffer [odb::dbInst_create $block $buffer clkbuf_leaf_own_$own]
      set nearest [odb::dbNet_create $block clknet_leaf_own_$own]
      $nearest setSigType CLOCK
      [$leaf_buffer findITerm A] connect $net
      [$leaf_buffer findITerm X] connect $nearest
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set span [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      set share [expr {$span > $distance ? double($distance) / $span : 1.0}]
      $leaf_buffer setLocation [expr {round($pin_x + $share * ($driver_x - $pin_x))}] \
        [expr {round($pin_y + $share * ($driver_y - $pin_y))}]
      $leaf_buffer setPlacementStatus PLACED
      dict set leaves $nearest 0
      incr own
    }
    $iterm disconnect
    $iterm connect $nearest
    dict incr leaves $nearest
    utl::report "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$nearest getName]"
    incr moved
  }
}
utl::report "Clock: $moved register clock pins moved off upper-level nets, $own leaf buffers added"

# Fanout
# The tree builder keeps leaf clusters to 8 sinks but can hang more on a branch (32 leaf buffers on one
# FFT delay-line branch, run cts-02). Such a net is split in groups of at most 8 loads in order of x,
# each behind a buffer of its own, so that every load there sees the same added stage.
proc ::amc::load_x {a b} {
  expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
}
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -command ::amc::load_x $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set split_buffer [odb::dbInst_create $block $buffer clkbuf_split_$split]
    set split_net [odb::dbNet_create $block clknet_split_$split]
    $split_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $split_net
    }
    [$split_buffer findITerm A] connect $net
    [$split_buffer findITerm X] connect $split_net
    $split_buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $split_buffer setPlacementStatus PLACED
    incr split
  }
}
detailed_placement
utl::report "Clock: $split buffers added where a clock net had more than 8 loads"

# Trunk rule
# Every clock net that reaches no register or macro directly is trunk: the spine, the tree's upper
# levels and the nets into the clock gates. They take the grade's rule clock_trunk, which the floorplan
# step makes (flow/grade.tcl).
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 3 "Clock: the trunk rule clock_trunk is missing from the floorplan's database"
}

set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match sg13g2_*df* [$master getName]] \
        || [string match sg13g2_dl* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
utl::report "Clock: $trunks trunk nets under clock_trunk, $leaves leaf nets"

# Port budgets count from the mean clock arrival at the registers, so the SDC is read again once the
# tree exists and before timing repair. The stock step has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design_helper
repair_timing_helper
# In run signoff-04 this repair strung 40 rebuffer cells on the amplitude histogram's increment while
# its slack stood still at -0.243 ns; global route then took the chain to 35 cells on one path.
source $::env(KIVIUQ_ROOT)/flow/chains.tcl
if {[llength [::amc::remove_rebuffer_chains]]} {
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
