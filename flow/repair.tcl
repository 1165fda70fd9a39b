# Setup repair on the legal placement
# Hold waits for the clock tree. With ideal clocks, hold repair only adds delay that setup repair then
# has to win back, so the stock step, which repairs both, is not used.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(FLOW_RESULTS)/3_5_place_dp.odb
read_sdc $::env(FLOW_RESULTS)/3_place.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement
report_worst_slack -max

# Reset branches
# The reset tree that repair_design builds is deep, about 5 ns to its far sinks, which recovery allows
# but a path through a clear to a port or a clock-gate enable does not. Each clear pin on such a path
# with under 1.5 ns of slack at ideal clocks moves to a cell of its own on the tree's root net, beside
# its flop: an inverter where the tree inverts, a buffer where it does not.
set block [ord::get_db_block]
set branch_pins {}
set path_ends [find_timing_paths -through [get_pins -hierarchical */RESET_B] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 20 -slack_max 1.5]
foreach path_end $path_ends {
  if {[get_property [get_property $path_end endpoint] lib_pin_name] eq "RESET_B"} {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin lib_pin_name] eq "RESET_B"} {
      dict set branch_pins [sta::sta_to_db_pin $pin] 1
    }
  }
}
utl::report "Reset branches: [dict size $branch_pins] clear pins on paths through a clear under 1.5 ns"

# One strong buffer at the root feeds the branches, so that the tree below the root keeps its load.
set branch 0
set trunks {}
foreach clear [dict keys $branch_pins] {
  set flop [$clear getInst]
  set name [$flop getName]/RESET_B
  set net [$clear getNet]
  set inverted 0
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {![dict exists $trunks [$net getName]]} {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reset_trunk_[dict size $trunks]]
    set trunk [odb::dbNet_create $block reset_trunk_[dict size $trunks]_n]
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    $root setLocation {*}[expr {$driver eq "" ? [$flop getLocation] : [[$driver getInst] getLocation]}]
    $root setPlacementStatus PLACED
    dict set trunks [$net getName] $trunk
  }
  set cell [expr {$inverted ? "sg13g2_inv_4" : "sg13g2_buf_4"}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] reset_branch_$branch]
  set output [odb::dbNet_create $block reset_branch_${branch}_n]
  [$inst findITerm A] connect [dict get $trunks [$net getName]]
  [$inst findITerm [expr {$inverted ? "Y" : "X"}]] connect $output
  $clear disconnect
  $clear connect $output
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
  utl::report "Reset branch $branch: $name on [$net getName] through $cell"
  incr branch
}
global_connect
detailed_placement
estimate_parasitics -placement

# The trunk spans the die, and its buffers must be strong ones.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# Buffer chains
source $::env(KIVIUQ_ROOT)/flow/chains.tcl
::amc::remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering -verbose

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(FLOW_RESULTS)/3_6_repair.odb
