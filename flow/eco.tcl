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

# Cells as they stand, so that the touched nets can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup repair only sizes, clones and swaps pins here, because adding or removing buffers on a routed
# net crashed the resizer (signal 11 in makeBufferedNet and in stitchTrees, on the routed database of
# run cts-01).
source $::env(KIVIUQ_ROOT)/flow/routing.tcl
remove_fillers
global_route -start_incremental

# Transition and load against sign-off's parasitics
report_check_types -max_slew -violators -no_line_splits
repair_design -slew_margin 0 -cap_margin 0 -verbose

# Setup keeps 50 ps for the nets that are routed again after the repair.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Clock tree stays put
# Legalization must not move a tree buffer or gate, or its nets are routed again and the clock
# arrivals that the repair was based on are gone. In run eco-03 the tree's wires changed under the
# round, and a hold check of +0.083 ns read -0.128 ns at the fast corner.
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend frozen $inst
    }
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets of new, resized or moved cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Every clock net is routed again too. With their wires kept, the ECO's detailed route left 150 clock
# nets open and 295 minimum-area faults on Metal4 and Metal5 (run signoff-04), because the incremental
# global route gives the clock nets new guides away from their wires. The leaf nets then take the
# signal layers again: a leaf pass below Metal4 in this session made antenna repair crash (signal 11 in
# addDirtyNet, run eco-04).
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
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
