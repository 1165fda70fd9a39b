# Scan chains of a stitched database against the chain listing that came with it
# Run by openroad with CHAINS_ODB, STITCH_CHAINS and KIVIUQ_ROOT set.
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

# Cell pins and output ports that a net reaches through repair and hold buffers: {pins ports}
proc reach {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Listing
set listing {}
set number 0
set file [open $::env(STITCH_CHAINS)]
while {[gets $file line] >= 0} {
  incr number
  if {![regexp {^([0-7]) ([0-9]+) (\S+) (clk|ring_clk) (flop|latch)$} $line -> chain position name clock kind]} {
    lappend failures "listing line $number is not 'chain position instance clock kind': $line"
    continue
  }
  set listed [expr {[dict exists $listing $chain] ? [llength [dict get $listing $chain]] : 0}]
  if {$position != $listed} {
    lappend failures "listing line $number: position $position of chain $chain follows position [expr {$listed - 1}]"
  }
  dict lappend listing $chain [list $position $name $clock $kind]
}
close $file

# Scan flops, with the spare flops apart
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

# Spare flops against the plan
set planned [lmap cluster [::amc::spare_plan] {expr {"[lindex $cluster 0]_flop_0"}}]
puts "check_chains: [dict size $flops] scan flops, [llength $spares] spare flops, [llength $planned] planned clusters"
check {[llength $spares] == [llength $planned]} "[llength $spares] spare flops, the plan has [llength $planned] clusters"
foreach name $spares {
  check {$name in $planned} "spare flop $name is not the flop of a planned cluster"
}

# Walk each chain from scan_in to scan_out
set lengths {}
set visited {}
for {set chain 0} {$chain < 8} {incr chain} {
  set listed [expr {[dict exists $listing $chain] ? [dict get $listing $chain] : {}}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set length 0
  set previous ""
  set last_flop ""
  set mismatch 0
  while {$position <= [dict size $flops]} {
    lassign [reach $net] pins ports
    set ports [lsearch -all -inline -glob $ports scan_out*]
    set loads {}
    foreach iterm $pins {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    check {![llength $ports]} "chain $chain position $position: [join $ports " "] taps the chain"
    set inst [lindex $loads 0]
    set name [$inst getName]
    set kind [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? "flop" : "latch"}]
    if {$kind eq "flop"} {
      set clock [clock_root [$inst findITerm CLK]]
    } else {
      set clock [clock_root [$inst findITerm GATE_N]]
    }
    set expected [lindex $listed $position]
    if {$expected ne [list $position $name $clock $kind] && !$mismatch} {
      lappend failures "chain $chain position $position: found '$name $clock $kind', listed '[join [lrange $expected 1 end] " "]'"
      set mismatch 1
    }
    if {[dict exists $visited $name]} {
      lappend failures "chain $chain position $position: $name is already on a chain"
      break
    }
    dict set visited $name 1
    check {![string match $::amc::spare_prefix* $name]} "chain $chain position $position: spare flop $name is on the chain"

    # Lockup latches: one at each change of clock, open on the low phase of the launching clock
    if {$kind eq "latch"} {
      set reset [[[$inst findITerm RESET_B] getNet] getFirstOutput]
      check {$previous ne "" && $clock ne "" && $clock eq [clock_root [$previous findITerm CLK]]} \
        "chain $chain: latch $name is not gated by the launching flop's clock"
      check {$reset ne "NULL" && [[[$reset getInst] getMaster] getName] eq "sg13g2_tiehi"} \
        "chain $chain: latch $name has no high tie on RESET_B"
    } elseif {$last_flop ne ""} {
      set latched [expr {$previous ne $last_flop}]
      set changed [expr {[clock_root [$last_flop findITerm CLK]] ne $clock}]
      check {$latched == $changed} "chain $chain position $position: clock change and lockup latch disagree at $name"
    }
    if {$kind eq "flop"} {
      incr length
      set last_flop $inst
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
    incr position
  }
  set ends [expr {![llength $loads] && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"}]
  check {$ends} "chain $chain does not reach scan_out\[$chain\] after position $position ([llength $loads] scan loads there)"
  check {$position == [llength $listed]} "chain $chain: $position elements walked, [llength $listed] listed"
  check {!$mismatch} "chain $chain differs from its listing"
  check {$last_flop eq "" || ![string match {*.meta$*} [$last_flop getName]]} \
    "chain $chain ends on synchronizer first stage [expr {$last_flop eq "" ? "" : [$last_flop getName]}]"
  lappend lengths $length
}

# Synchronizer first stages are followed by their own second stage
foreach name [dict keys $flops {*.meta$*}] {
  set pins [lindex [reach [[[dict get $flops $name] findITerm Q] getNet]] 0]
  set next [lmap iterm $pins {expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}}]
  set data [lmap iterm $pins {expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}}]
  check {[llength $next] == 1 && $next eq $data} "synchronizer first stage $name is not followed by its second stage"
}

# Lengths and coverage
puts "check_chains: lengths $lengths"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chain lengths $lengths differ by more than one"
check {[tcl::mathop::+ {*}$lengths] == [dict size $flops]} "chains hold [tcl::mathop::+ {*}$lengths] of [dict size $flops] scan flops"
set unlisted [lmap line [concat {*}[dict values $listing]] {expr {[dict exists $visited [lindex $line 1]] ? [continue] : [lindex $line 1]}}]
check {![llength $unlisted]} "[llength $unlisted] listed elements are on no chain, first [lindex $unlisted 0]"

# Verdict
puts "check_chains: $passes passed, [llength $failures] failed"
foreach failure $failures {
  puts "  FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
