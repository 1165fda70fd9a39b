# Abstract LEF and netlists of the block
read_db $::env(HANDOFF_ODB)
set dir $::env(HANDOFF_DIR)

# Every layer that the block uses is obstructed over the whole outline. The chip reaches the supply
# stripes from TopMetal2, which must stay free, and the load check fails on any shape there.
write_abstract_lef -bloat_occupied_layers $dir/kiviuq_amc.lef

# Fill cells have no signal pins and are left out of both netlists.
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals] && ![$master isBlock]} {
      lappend fill [$master getName]
    }
  }
}
puts "handoff: left out of the netlists: $fill"
write_verilog -remove_cells $fill $dir/kiviuq_amc.v
write_verilog -include_pwr_gnd -remove_cells $fill $dir/kiviuq_amc_pg.v
puts "handoff: abstract and netlists written"
