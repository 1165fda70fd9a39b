# Scan chains stitched by location on the placed database
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
::amc::load $::env(STITCH_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Clock domain of a clock pin: the clock port that it traces back to through clock gates and buffers
proc ::amc::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk ring_clk}} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      sg13g2_slgcp_* { set net [[[$driver getInst] findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_clkbuf_* { set net [[[$driver getInst] findITerm A] getNet] }
      default { break }
    }
  }
  error "stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches neither clock port"
}

# Location order in bands of six rows, west to east and back, marching north or south.
# Each item is {x y members}; the members of one item stay together in the order given.
proc ::amc::serpentine {items direction} {
  set band [expr {round(6 * $::amc::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 1] / $band}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order {*}[lindex $item 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Centre of a port's pin
proc ::amc::port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Scan flops and their domains
# Spare flops stay off the chains. Their clocks are tied low, so they have no domain, and they must be
# exactly the flops of the planned clusters.
set flops {}
set spares {}
set domain {}
set ring_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[string match $::amc::spare_prefix* [$inst getName]]} {
      lappend spares [$inst getName]
      continue
    }
    lappend flops $inst
    dict set domain $inst [::amc::clock_port [$inst findITerm CLK]]
    if {[dict get $domain $inst] eq "ring_clk"} {
      incr ring_flops
    }
  }
}
set flop_count [llength $flops]
utl::report "Stitch: $flop_count scan flops, $ring_flops of them on ring_clk, [llength $spares] spare flops left out"

# Spare flops against the plan
set planned [lmap cluster [::amc::spare_plan] {expr {"[lindex $cluster 0]_flop_0"}}]
set spare_failures {}
if {[llength $spares] != [llength $planned]} {
  lappend spare_failures "[llength $spares] spare flops, the plan has [llength $planned] clusters"
}
foreach name $spares {
  if {$name ni $planned} {
    lappend spare_failures "spare flop $name is not the flop of a planned cluster"
  }
}
foreach failure $spare_failures {
  utl::report "Stitch: FAIL $failure"
}
if {[llength $spare_failures]} {
  error "stitch: the spare flops do not match the plan"
}

# Synchronizer pairs
# Each first stage is followed in its chain by its own second stage, so that no chain ends on a first
# stage and a first stage feeds nothing but the next flop of its synchronizer.
set second_of {}
foreach inst $flops {
  if {![string match {*.meta$*} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![dict exists $domain [$load getInst]]} {
    error "stitch: synchronizer first stage [$inst getName] does not drive exactly one flop's D"
  }
  if {[dict get $domain $inst] ne [dict get $domain [$load getInst]]} {
    error "stitch: synchronizer stages [$inst getName] and [[$load getInst] getName] are in different domains"
  }
  dict set second_of $inst [$load getInst]
}
if {![dict size $second_of]} {
  error "stitch: no synchronizer first stage found (*.meta*)"
}
utl::report "Stitch: [dict size $second_of] synchronizers kept in stage order"

# Placement items: a flop alone or a synchronizer pair at its first stage
set paired [dict values $second_of]
set core_items {}
set ring_items {}
foreach inst $flops {
  if {$inst in $paired} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_items [list $x $y $members]
  } else {
    lappend ring_items [list $x $y $members]
  }
}
set core_items [lsort -integer -index 0 $core_items]

# Chain lengths, equal within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Ring chain
# Every ring-domain flop goes into one chain, the one whose strip of the die holds the middle of the
# ring flops, so that only that chain changes clock, once.
set ring_x [lindex [lsort -integer [lmap item $ring_items {lindex $item 0}]] [expr {[llength $ring_items] / 2}]]
set west_of_ring [llength [lmap item $core_items {expr {[lindex $item 0] < $ring_x ? 1 : [continue]}}]]
set ring_chain [expr {min($chain_count - 1, $west_of_ring * $chain_count / [llength $core_items])}]
if {$ring_flops > [lindex $lengths $ring_chain]} {
  error "stitch: $ring_flops ring-domain flops do not fit in one chain of [lindex $lengths $ring_chain]"
}
utl::report "Stitch: ring-domain flops in chain $ring_chain"

# Strips
# The core flops are cut west to east into one strip a chain. A pair that would overhang a strip's
# count waits for the next strip, and the next single flop takes its place.
set strips {}
set waiting {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room [lindex $lengths $chain]
  if {$chain == $ring_chain} {
    set room [expr {$room - $ring_flops}]
  }
  set strip {}
  set held {}
  while {$room > 0} {
    if {[llength $waiting]} {
      set waiting [lassign $waiting item]
    } elseif {$next < [llength $core_items]} {
      set item [lindex $core_items $next]
      incr next
    } else {
      error "stitch: core flops ran out in chain $chain"
    }
    set weight [llength [lindex $item 2]]
    if {$weight > $room} {
      lappend held $item
      continue
    }
    lappend strip $item
    set room [expr {$room - $weight}]
  }
  set waiting [concat $held $waiting]
  lappend strips $strip
}
if {[llength $waiting] || $next != [llength $core_items]} {
  error "stitch: core flops left over after the last strip"
}

# Order
# Each chain runs north up the west half of its strip and back south down the east half, so that both
# ends lie at the south edge with the scan pins. The ring chain takes its ring flops first, so that it
# ends on a clk flop: scan_out is timed against clk, and a ring flop there is a crossing to the tester.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lsort -integer -index 0 [lindex $strips $chain]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  if {$chain == $ring_chain} {
    set order [::amc::serpentine $ring_items north]
  }
  lappend order {*}[::amc::serpentine [lrange $strip 0 $half-1] north] \
    {*}[::amc::serpentine [lrange $strip $half end] south]
  lappend chains $order
}

# Port buffer at the core's edge below a scan port, between the net given and a new net, which it returns
# for an input and drives the port with for an output. The flow's port buffers go in before the chains
# exist, so the scan ports would meet logic directly.
proc ::amc::port_buffer {port net direction} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  if {$direction eq "output"} {
    [$block findBTerm $port] connect $output
  }
  set core [$block getCoreArea]
  lassign [::amc::port_point $port] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Stitching
# A lockup latch goes wherever a chain changes clock. It is open while the launching flop's clock is
# low, so it holds that flop's old bit through the high phase, which covers the skew between the trees.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set tie_nets {}
set listing {}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [::amc::port_buffer "scan_in\[$chain\]" [[$block findBTerm "scan_in\[$chain\]"] getNet] input]
  set previous ""
  set position 0
  foreach inst [lindex $chains $chain] {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set reset [odb::dbNet_create $block ${name}_reset]
      set output [odb::dbNet_create $block ${name}_out]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      [$latch findITerm Q] connect $output
      lassign [$previous getLocation] x y
      $latch setLocation [expr {$x + [[$previous getMaster] getWidth]}] $y
      $tie setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      lappend listing [list $chain $position $name [dict get $domain $previous] latch]
      incr position
      incr latches
      set net $output
    }
    set scan_input [$inst findITerm SCD]
    dict set tie_nets [$scan_input getNet] 1
    $scan_input disconnect
    $scan_input connect $net
    lappend listing [list $chain $position [$inst getName] [dict get $domain $inst] flop]
    incr position
    set net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # The scan_out ports share one tie net with unused macro pins after synthesis.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  ::amc::port_buffer "scan_out\[$chain\]" $net output
  dict set tie_nets $old 1
}
utl::report "Stitch: $latches lockup latches"

# Ties left without loads
# The scan data ties and the scan_out tie go once nothing reads them. A tie that still drives macro pins
# keeps its net, renamed away from the port's name.
set removed 0
foreach net [dict keys $tie_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
    error "stitch: net [$net getName] was not driven by a low tie"
  }
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    if {[string match scan_out* [$net getName]]} {
      $net rename scan_out_tie
    }
    continue
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  incr removed
}
utl::report "Stitch: $removed tie cells removed"

# Legalize
detailed_placement
global_connect
check_placement -verbose

# Per chain: length, domain changes, latches and wire estimate
set chain_lengths {}
set listed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set changes 0
  set chain_latches 0
  set wire 0
  set clock ""
  set here [::amc::port_point "scan_in\[$chain\]"]
  foreach line $listing {
    lassign $line element_chain - name element_clock kind
    if {$element_chain != $chain} {
      continue
    }
    dict set listed $name 1
    if {$kind eq "flop"} {
      incr length
    } else {
      incr chain_latches
    }
    if {$clock ne "" && $element_clock ne $clock} {
      incr changes
    }
    set clock $element_clock
    set point [[$block findInst $name] getLocation]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
    set here $point
  }
  set point [::amc::port_point "scan_out\[$chain\]"]
  set wire [expr {$wire + abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
  utl::report [format "Stitch: chain %d, %d flops, %d domain changes, %d latches, %.1f mm of scan wire" \
    $chain $length $changes $chain_latches [expr {$wire / 1.0e6}]]
  lappend chain_lengths $length
}

# Every flop on a chain, lengths within one flop
set unstitched 0
foreach inst $flops {
  set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
  if {![dict exists $listed [$inst getName]] || ($driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} {
    incr unstitched
  }
}
if {$unstitched} {
  error "stitch: $unstitched scan flops are not stitched"
}
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  error "stitch: chain lengths $chain_lengths differ by more than one flop"
}

write_db $::env(STITCH_OUT)
set file [open $::env(STITCH_CHAINS) w]
foreach line $listing {
  puts $file [join $line " "]
}
close $file
