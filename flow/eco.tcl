# Timing ECO on the routed database
# Setup and hold repair with extracted parasitics, then only the nets whose pins were touched lose
# their wires and are routed again; fill goes back last. The result is the fill stage's database of
# the ECO variant, from which the stock final report (with its own extraction) and GDS steps run.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics come from sign-off's own extraction of the same database, with its via resistances. The
# final report's extraction read setup 0.33 ns better than sign-off did (run eco-01), so the repair
# stopped short. Extracting in this session would rewrite the router's wires, which the router then
# refuses (DRT-1010, non-orthogonal wires).
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
utl::report "ECO start"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Register tree delay chain
# The tree builder pads the free-running register tree with a chain of delay buffers at its root to
# match the gated branches, which it judges with placement estimates. Routed and extracted, that tree
# came 0.46 ns after the gated registers' mean (run eco-06), and the west port registers on it 0.501 ns
# after the mean of all registers against the 0.5 ns port skew limit (run signoff-06). Buffers come out of the
# chain's head end, the fewest that bring every port register of clk within 0.35 ns of the mean at
# the slow corner. The other 0.15 ns is left for the clock nets' new routes and for sign-off's
# undivided arrivals. Each buffer taken out costs fast-corner hold on paths from the register tree into
# the gated branches, which the hold repair below makes up.
set head_net [$block findNet clk_trunk_band]
set regs_net [$block findNet clk_trunk_band_regs]
if {$head_net eq "NULL" || $regs_net eq "NULL"} {
  error "ECO: clock nets clk_trunk_band and clk_trunk_band_regs not found"
}
set chain {}
set net [[[$regs_net getFirstOutput] getInst] findITerm A]
set net [$net getNet]
while {$net ne $head_net} {
  set driver [[$net getFirstOutput] getInst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "ECO: the register tree's root chain has a branch at [$net getName]"
  }
  set chain [linsert $chain 0 $driver]
  set net [[$driver findITerm A] getNet]
}

proc ::amc::pin_arrival {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise
}

# Registers of clk, the free-running ones among them, and those on port paths
set free [dict create]
set frontier [list $regs_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      } else {
        dict set free [$inst getName] 1
      }
    }
  }
  set frontier $next
}
proc ::amc::db_name {pin} {
  [[sta::sta_to_db_pin $pin] getInst] getName
}
set registers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set registers [::amc::db_name $pin] [get_property $pin arrival_max_rise]
  }
}
# The resets are asynchronous and reach only their synchronizers.
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in {rst_n ring_rst_n} ? [continue] : $port}}]
set port_registers [dict create]
foreach path [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [::amc::db_name [get_property $path endpoint]] 1
}
foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100] {
  dict set port_registers [::amc::db_name [get_property $path startpoint]] 1
}
set port_registers [lmap name [dict keys $port_registers] {expr {[dict exists $registers $name] ? $name : [continue]}}]
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set share [expr {double([llength [lmap name [dict keys $registers] {expr {[dict exists $free $name] ? 1 : [continue]}}]]) \
  / [dict size $registers]}]

# Port skew for each number of buffers taken out
set removed 0
set shift 0.0
set best ""
for {set count 0} {$count <= [llength $chain]} {incr count} {
  set skew 0.0
  foreach name $port_registers {
    set early [expr {[dict exists $free $name] ? $shift : 0.0}]
    set skew [expr {max($skew, abs([dict get $registers $name] - $early - ($mean - $share * $shift)))}]
  }
  utl::report [format "ECO: %d chain buffers out, port skew %.3f ns" $count $skew]
  if {$best eq "" || $skew < $best} {
    set best $skew
    set removed $count
  }
  if {$skew <= 0.35 || $count == [llength $chain]} {
    break
  }
  set buffer [lindex $chain $count]
  set shift [expr {$shift + [::amc::pin_arrival $buffer X] - [::amc::pin_arrival $buffer A]}]
}
# The kept buffer joins the head net once the incremental global route has started, so that the
# router routes that net again in the trunk's layers.
set trim_input ""
if {$removed} {
  set keep [lindex $chain $removed]
  set trim_input [$keep findITerm A]
  $trim_input disconnect
  foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
    set out [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}
utl::report [format "ECO: %d of %d delay buffers taken out of the register tree's root chain, %d port registers,\
  %.1f%% of the registers free-running" $removed [llength $chain] [llength $port_registers] [expr {100 * $share}]]

# Cells as they stand, so that the touched nets can be found afterwards: master, place and the net on
# each pin. The setup repair swaps pins, which changes only the last; in run eco-09 it swapped the inputs
# of 9 cells, and 8 of them kept their master and place.
source $::env(KIVIUQ_ROOT)/flow/eco_state.tcl
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [::amc::cell_state $inst]
}

# Setup repair only sizes, clones and swaps pins here, because adding or removing buffers on a routed
# net crashed the resizer (signal 11 in makeBufferedNet and in stitchTrees, on the routed database of
# run cts-01).
# Rebuffer chains of the global-route step
# That step's repair leaves chains that cost up to 4 ns on one path (31 cells on the first FFT stage's
# input in run signoff-06), and the router crashes when they are removed in its own session. Here no
# incremental route is running yet, so they go first, and their drivers' nets are routed again below.
source $::env(KIVIUQ_ROOT)/flow/chains.tcl
set chain_drivers [::amc::remove_rebuffer_chains]

source $::env(KIVIUQ_ROOT)/flow/routing.tcl
remove_fillers
global_route -start_incremental
if {$trim_input ne ""} {
  $trim_input connect $head_net
}
report_worst_slack -max
report_worst_slack -min

# Clock network transitions
# The grade holds every pin of the clock network to its clock transition limit, the inputs of the
# tree's own buffers as well as the sinks. The tree is built on estimates and every round routes each
# clock net again, so a net can end over the limit: on the final database of run signoff-19, four leaf
# buffer inputs on one net of the FFT's gated pipeline branch read up to 0.4135 ns at the slow corner
# against 0.4 ns. That net's driver, an sg13g2_buf_16 like every buffer of the tree, stands about 200 um
# from its four loads, leaf buffers that are sg13g2_buf_16 too (16 fF each).
# Each clock net with a load pin above the limit less ECO_CLOCK_SLEW_MARGIN (0.05 ns unless set) in
# this round's parasitics is eased: a driver smaller than sg13g2_buf_16 becomes sg13g2_buf_16, and
# where the driver is already that, the tree buffers among the net's loads go down one drive (16 to 8,
# 8 to 4), which lowers the net's load while their own nets keep their wires. A buffer whose own net
# would then be over the target goes back to its drive and stays there. The parasitics of the wires
# are those of the extraction, so the timer reads each change as it stands until the routes that
# follow; the nets are read again after each step, for at most four steps. A net that stays over is
# reported, and the clock measurement of the final database fails on it if it is still over the limit.
set clock_slew_margin [expr {[info exists ::env(ECO_CLOCK_SLEW_MARGIN)] ? $::env(ECO_CLOCK_SLEW_MARGIN) : 0.05}]
set clock_slew_target [expr {$::grade_clock_transition - $clock_slew_margin}]
proc ::amc::pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
# Worst slew on the load pins of a net, and the pin
proc ::amc::net_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set slew [::amc::pin_slew $iterm]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  list $worst $worst_pin
}
set clock_resized_names {}
set clock_first_width [dict create]
set clock_kept [dict create]
set clock_left {}
set clock_changes 0
for {set step 1} {$step <= 4} {incr step} {
  set over 0
  set worst 0.0
  set changes {}
  set clock_left {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [::amc::net_slew $net] net_worst net_pin
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst <= $clock_slew_target} {
      continue
    }
    incr over
    set driver [[$net getFirstOutput] getInst]
    set changed 0
    if {[regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> drive] && $drive < 16} {
      lappend changes [list $driver sg13g2_buf_16 $net $net_worst $net_pin]
      set changed 1
    } else {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $clock_kept [$load getName]] ||
            ![regexp {^sg13g2_buf_([0-9]+)$} [[$load getMaster] getName] -> drive] || $drive < 8} {
          continue
        }
        set output [[$load findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
          continue
        }
        lappend changes [list $load sg13g2_buf_[expr {$drive / 2}] $net $net_worst $net_pin]
        set changed 1
      }
    }
    if {!$changed} {
      lappend clock_left [format "%s (driver %s, %s) %.4f ns at %s" [$net getName] [$driver getName] \
        [[$driver getMaster] getName] $net_worst $net_pin]
    }
  }
  utl::report [format "ECO: clock transitions, step %d: %d clock nets over %.3f ns, worst %.4f ns, %d buffers to change" \
    $step $over $clock_slew_target $worst [llength $changes]]
  if {![llength $changes]} {
    break
  }
  set done {}
  foreach entry $changes {
    lassign $entry inst master net slew pin
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend done [list $inst $old $master $net $slew $pin]
  }
  # A buffer sized down whose own net is now over the target goes back.
  foreach entry $done {
    lassign $entry inst old master net slew pin
    set output [[$inst findITerm X] getNet]
    set own [lindex [::amc::net_slew $output] 0]
    if {[$output getFirstOutput] ne "NULL" && $own > $clock_slew_target && [$inst getName] ne [[[$net getFirstOutput] getInst] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict set clock_kept [$inst getName] 1
      utl::report [format "ECO: clock buffer %s stays %s, its net %s would read %.4f ns as %s" [$inst getName] $old \
        [$output getName] $own $master]
      continue
    }
    if {[$inst getName] ni $clock_resized_names} {
      lappend clock_resized_names [$inst getName]
      dict set clock_first_width [$inst getName] [[[ord::get_db] findMaster $old] getWidth]
    }
    incr clock_changes
    utl::report [format "ECO: clock buffer %s from %s to %s for %s, %.4f ns at %s; its own net %.4f ns" [$inst getName] \
      $old $master [$net getName] $slew $pin $own]
  }
}
foreach line $clock_left {
  utl::warn FLW 47 "ECO: clock net left over the transition target: $line"
}
utl::report "ECO: [llength $clock_resized_names] clock buffers resized in $clock_changes changes,\
  [llength $clock_left] clock nets left over the target"

# Clock network stays as built
# Tree buffers and gates are never sized or buffered, and registers, latches and SRAMs keep their size
# through the setup repair. The electrical repair may buffer a net in front of a clock cell's data pin,
# which it refuses on a dont_touch cell (RSZ-3006 on the scan enable net of clock gates and registers in
# run spares-01), so the clock cells are held only after it, and it must leave the tree as it was. Hold
# repair must buffer the registers' data pins too, so they are released for it.
set clock_drivers {}
set clock_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_drivers [[$iterm getInst] getName]
    } else {
      lappend clock_sinks [[$iterm getInst] getName]
    }
  }
}
set clock_drivers [lsort -unique $clock_drivers]
set clock_sinks [lsort -unique [lmap name $clock_sinks {expr {$name in $clock_drivers ? [continue] : $name}}]]

# Transition and load against sign-off's parasitics
set tree [lmap name $clock_drivers {list $name [[[$block findInst $name] getMaster] getName]}]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set clock_nets [llength [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]
report_check_types -max_slew -violators -no_line_splits
repair_design -slew_margin 0 -cap_margin 0 -verbose
if {[lmap name $clock_drivers {list $name [[[$block findInst $name] getMaster] getName]}] ne $tree ||
    [llength [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]] != $clock_nets} {
  utl::error FLW 40 "ECO: the electrical repair changed the clock tree"
}
foreach name [concat $clock_drivers $clock_sinks] {
  [$block findInst $name] setDoNotTouch 1
}
utl::report "ECO: [llength $clock_drivers] clock drivers and [llength $clock_sinks] clock sinks kept as built"

# Macro output pins over their load
# repair_design finds an SRAM read-data pin over its 64 fF but neither sizes a macro nor buffers a
# routed net here: u_tree.u_table.u_macro/A_DOUT[27] drove 300 um of wire to a buffer at 71.4 fF, and
# the same pin set the tree table's read path at -0.128 ns (run signoff-05). Each such pin gets a
# buffer of its own just outside the macro's edge beside the pin, which then drives the wire.
set report [sta::with_output_to_variable text {report_check_types -max_capacitance -violators -no_line_splits}]
set pin_buffers 0
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set macro [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Step out of the edge nearest to the pin
  set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set step 3000
  switch $side {
    0 { set y [expr {[$macro yMin] - $step}] }
    1 { set y [expr {[$macro yMax] + $step}] }
    2 { set x [expr {[$macro xMin] - $step}] }
    3 { set x [expr {[$macro xMax] + $step}] }
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_pin_buffer_$pin_buffers
  utl::report "ECO: buffer eco_pin_buffer_$pin_buffers at $inst_name/$pin_name"
  incr pin_buffers
}
if {[regexp {VIOLATED} $text] && $pin_buffers == 0} {
  utl::report "ECO: load violations left on pins that are not macro outputs"
}

# Wire loads of the new nets
# A net that the electrical repair or a pin buffer makes has no parasitics in sign-off's extraction,
# so the setup repair timed it with its pins' load alone (EST-0027). In run spares-01 that left the
# fanout buffer fanout13502 at sg13g2_buf_1: routed, its net ran 730.7 um to 8 loads, 143.6 fF, and
# the buffer took 0.768 ns on a path that sign-off read at -0.726 ns. Each new net therefore gets a
# wire capacitance before the setup repair: its cells' half-perimeter times 1.5, at 0.173 fF/um, the
# kit platform's signal wire figure (730.7 um at that figure and the pins give the 143.6 fF that was
# extracted). The six new nets of that run were routed at 1.00 to 1.44 times their half-perimeter.
set dbu [$block getDbUnitsPerMicron]
set estimated 0
set largest 0.0
set loaded {}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set length [expr {1.5 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set wire [expr {$length * 1.73e-4}]
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    utl::error FLW 41 "ECO: new net [$net getName] not found in timing"
  }
  set_load $wire $sta_net
  lappend loaded $sta_net
  incr estimated
  set largest [expr {max($largest, $wire)}]
}
utl::report [format "ECO: %d new nets given a wire load, the largest %.1f fF" $estimated [expr {1000 * $largest}]]

# Setup keeps a margin for the nets that are routed again after the repair: 50 ps unless the round
# sets ECO_SETUP_MARGIN.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
utl::report "ECO: setup margin $setup_margin ns"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      utl::report "ECO: new net [$net getName], [llength [$net getITerms]] pins, driven by\
        [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
  }
}
# The hold margin was set when every clock net was routed again after the repair, which moved
# fast-corner hold by up to 54 ps on SRAM address inputs (run signoff-05).
foreach name $clock_sinks {
  [$block findInst $name] setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# The estimates end here: the ECO's SDC is written without them.
foreach sta_net $loaded {
  set_load 0 $sta_net
}

# Clock tree stays put
# Legalization must not move a tree buffer or gate, or its nets are routed again and the clock
# arrivals that the repair was based on are gone. In run eco-03 the tree's wires changed under the
# round, and a hold check of +0.083 ns read -0.128 ns at the fast corner.
# Every register, latch, SRAM and tree cell on a clock net is held, but for a tree buffer that the
# transition step above made wider, which must find a legal place for its new width.
set frozen {}
foreach name [concat $clock_drivers $clock_sinks] {
  set inst [$block findInst $name]
  if {[dict exists $clock_first_width $name] && [[$inst getMaster] getWidth] > [dict get $clock_first_width $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets of new, resized, moved or pin-swapped cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [::amc::cell_state $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach driver $chain_drivers {
  set net [[[$block findInst [lindex $driver 0]] findITerm [lindex $driver 1]] getNet]
  dict set touched [$net getName] $net
}
if {$trim_input ne ""} {
  dict set touched [$head_net getName] $head_net
}
# Nets whose wires a run before this one wrote again as trees for the extraction (flow/rc_rewrite.py)
# are routed again too: the router reads such a tree back without its mid-run branches (run
# spares-01). The second round starts from the first round's result, where that can be the case.
if {[info exists ::env(ECO_REROUTE_NETS)] && [file exists $::env(ECO_REROUTE_NETS)]} {
  set stream [open $::env(ECO_REROUTE_NETS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 46 "ECO: net $name to route again not found"
    }
    dict set touched [$net getName] $net
  }
  close $stream
}

# Every clock net is routed again too. Kept as ordinary wires, the router changed 200 of them near its
# work and left 151 open and 329 minimum-area faults on Metal4 and Metal5, as in run signoff-04. Held as
# special nets, the router crashed writing back its pin access or could not reach the new cells' pins
# under them (run eco-08). The clock layer passes after the ECO route again the clock nets that end on
# the wrong layers (flow/clock_layers.tcl).
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set clock_nets [llength [lmap net [dict values $touched] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]
utl::report "ECO: [dict size $touched] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Antenna repair on the nets routed again, in the rounds of the route step. Without it sign-off found
# four nets over the antenna ratio after the ECO of the clean run of commit 5c55ba4.
if {[repair_antennas]} {
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
set round 1
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  incr round
}
foreach name $clock_drivers {
  [$block findInst $name] setDoNotTouch 0
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
