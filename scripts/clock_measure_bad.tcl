# Damaged copies for the clock measurement's rejection. BAD_KIND sink (the default): the register
# farthest from the head buffer hangs on the head's net, above the whole tree. BAD_KIND tree: the
# buffer that drives the longest net of leaf buffers becomes sg13g2_buf_1, which leaves its leaf
# buffers' inputs over the clock transition limit while no sink moves.
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set kind [expr {[info exists ::env(BAD_KIND)] ? $::env(BAD_KIND) : "sink"}]
file mkdir $::env(BAD_DIR)

if {$kind eq "sink"} {
  set head_net [$block findNet clk_trunk_band]
  lassign [[$block findInst clk_trunk_head] getLocation] head_x head_y

  set farthest ""
  set distance -1
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set here [expr {abs($x - $head_x) + abs($y - $head_y)}]
    if {$here > $distance} {
      set distance $here
      set farthest $clock_pin
    }
  }
  if {$farthest eq ""} {
    error "clock_measure_bad: no register clock pin found"
  }

  $farthest disconnect
  $farthest connect $head_net
  write_db $::env(BAD_DIR)/clock_bad.odb
  set stream [open $::env(BAD_DIR)/clock_bad_pin.txt w]
  puts $stream [[$farthest getInst] getName]/CLK
  close $stream
  puts "clock_measure_bad: [[$farthest getInst] getName]/CLK hangs on clk_trunk_band,\
    [expr {$distance / double([$block getDbUnitsPerMicron])}] um from the head buffer"
} elseif {$kind eq "tree"} {
  # The net whose loads are all leaf buffers and whose pins span the longest half-perimeter
  set chosen ""
  set span -1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] || [llength [lmap iterm $loads \
        {expr {[string match clkbuf_leaf_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]]} {
      continue
    }
    set box [$net getTermBBox]
    set here [expr {[$box dx] + [$box dy]}]
    if {$here > $span} {
      set span $here
      set chosen $net
    }
  }
  if {$chosen eq ""} {
    error "clock_measure_bad: no net of leaf buffers found"
  }
  set driver [[$chosen getFirstOutput] getInst]
  $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
  # The leaf buffer farthest from the driver
  lassign [$driver getLocation] driver_x driver_y
  set farthest ""
  set distance -1
  foreach iterm [$chosen getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$here > $distance} {
      set distance $here
      set farthest $iterm
    }
  }
  write_db $::env(BAD_DIR)/clock_bad_tree.odb
  set stream [open $::env(BAD_DIR)/clock_bad_tree_pin.txt w]
  puts $stream [[$farthest getInst] getName]/[[$farthest getMTerm] getName]
  close $stream
  puts "clock_measure_bad: [$driver getName] on [$chosen getName] is sg13g2_buf_1,\
    [[$farthest getInst] getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] um from it"
} else {
  error "clock_measure_bad: unknown BAD_KIND $kind"
}
