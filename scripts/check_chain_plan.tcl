# Stitcher's chain plan against the unstitched database that it was made on
# Run by openroad with CHAINS_ODB, STITCH_CHAINS and KIVIUQ_ROOT set. The check and clock_root procedures
# repeat those of scripts/check_chains.tcl.
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]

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

# Clock port behind a clock pin, through clock gates and buffers; empty if there is none
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_clkbuf_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Scan flops and scan ports of the netlist, with the spare flops apart
set flops {}
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $::amc::spare_prefix* [$inst getName]]} {
    lappend spares [$inst getName]
  } else {
    dict set flops [$inst getName] $inst
  }
}
set port_pairs 0
while {[$block findBTerm "scan_in\[$port_pairs\]"] ne "NULL" && [$block findBTerm "scan_out\[$port_pairs\]"] ne "NULL"} {
  incr port_pairs
}
puts "check_chain_plan: [dict size $flops] scan flops, [llength $spares] spare flops, $port_pairs scan port pairs"
check {$port_pairs == 8} "$port_pairs scan port pairs, not 8"

# Spare flops against the plan
set planned [lmap cluster [::amc::spare_plan] {expr {"[lindex $cluster 0]_flop_0"}}]
check {[llength $spares] == [llength $planned]} "[llength $spares] spare flops, the plan has [llength $planned] clusters"
foreach name $spares {
  check {$name in $planned} "spare flop $name is not the flop of a planned cluster"
}

# Listing
set listing {}
set number 0
set file [open $::env(STITCH_CHAINS)]
while {[gets $file line] >= 0} {
  incr number
  if {![regexp {^([0-9]+) ([0-9]+) (\S+) (clk|ring_clk) (flop|latch)$} $line -> chain position name clock kind]} {
    lappend failures "listing line $number is not 'chain position instance clock kind': $line"
    continue
  }
  set listed [expr {[dict exists $listing $chain] ? [llength [dict get $listing $chain]] : 0}]
  if {$position != $listed} {
    lappend failures "listing line $number: position $position of chain $chain follows position [expr {$listed - 1}]"
  }
  dict lappend listing $chain [list $name $clock $kind]
}
close $file
check {[lsort -integer [dict keys $listing]] eq {0 1 2 3 4 5 6 7}} "chains [lsort -integer [dict keys $listing]] listed, not 0 to 7"

# Each chain
# A lockup latch stands at every change of clock and nowhere else, on the clock of the flop before it.
# The chain ends on a clk flop, because scan_out is timed against clk.
set lengths {}
set place_of {}
for {set chain 0} {$chain < 8} {incr chain} {
  set elements [expr {[dict exists $listing $chain] ? [dict get $listing $chain] : {}}]
  set length 0
  set clock_before ""
  set kind_before ""
  set position 0
  foreach element $elements {
    lassign $element name clock kind
    if {$kind eq "latch"} {
      check {$kind_before eq "flop" && $clock eq $clock_before} \
        "chain $chain position $position: latch $name does not follow a flop on $clock"
    } elseif {[string match $::amc::spare_prefix* $name]} {
      lappend failures "chain $chain position $position: spare flop $name is on the chain"
    } elseif {![dict exists $flops $name]} {
      lappend failures "chain $chain position $position: $name is not a scan flop of the netlist"
    } elseif {[dict exists $place_of $name]} {
      lappend failures "chain $chain position $position: $name is already at [dict get $place_of $name]"
    } else {
      dict set place_of $name [list $chain $position]
      set root [clock_root [[dict get $flops $name] findITerm CLK]]
      check {$root eq $clock} "chain $chain position $position: $name is listed on $clock, its clock comes from '$root'"
      set changed [expr {$clock_before ne "" && $clock ne $clock_before}]
      check {$changed == ($kind_before eq "latch")} "chain $chain position $position: clock change and lockup latch disagree at $name"
      incr length
    }
    set clock_before $clock
    set kind_before $kind
    incr position
  }
  check {$kind_before eq "flop" && $clock_before eq "clk"} "chain $chain does not end on a clk flop"
  lappend lengths $length
}

# Synchronizers
# Each first stage is followed at once by its own second stage, the flop that it drives at D.
foreach name [dict keys $flops {*.meta$*}] {
  set second {}
  foreach iterm [[[[dict get $flops $name] findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend second [[$iterm getInst] getName]
    }
  }
  set next ""
  if {[dict exists $place_of $name]} {
    lassign [dict get $place_of $name] chain position
    set next [lindex [dict get $listing $chain] $position+1 0]
  }
  check {[llength $second] == 1 && $next eq [lindex $second 0]} "synchronizer first stage $name is not followed by its second stage"
}

# Balance and coverage
puts "check_chain_plan: lengths $lengths"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths differ by more than one flop"
check {[dict size $place_of] == [dict size $flops]} "the chains hold [dict size $place_of] of [dict size $flops] scan flops"

# Verdict
puts "check_chain_plan: $passes passed, [llength $failures] failed"
foreach failure [lrange $failures 0 19] {
  puts "  FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "  and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  exit 1
}
