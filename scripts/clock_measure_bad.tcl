# Damaged copy for the clock measurement's rejection: the register farthest from the head buffer hangs
# on the head's net, above the whole tree
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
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
file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/clock_bad.odb
set stream [open $::env(BAD_DIR)/clock_bad_pin.txt w]
puts $stream [[$farthest getInst] getName]/CLK
close $stream
puts "clock_measure_bad: [[$farthest getInst] getName]/CLK hangs on clk_trunk_band,\
  [expr {$distance / double([$block getDbUnitsPerMicron])}] um from the head buffer"
