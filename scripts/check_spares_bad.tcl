# Damaged copies for check-spares-rejects: input B of spare_c020_xor2_0 taken off its tie so that it
# floats, and cluster spare_c010 removed whole with its tie nets
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
file mkdir $::env(BAD_DIR)

# Floating input
set inst [$block findInst spare_c020_xor2_0]
if {$inst eq "NULL"} {
  error "check_spares_bad: spare_c020_xor2_0 is not in $::env(SPARES_ODB)"
}
set pin [$inst findITerm B]
set net [$pin getNet]
$pin disconnect
write_db $::env(BAD_DIR)/spares_floating.odb
$pin connect $net

# Cluster removed
set cells [lmap inst [$block getInsts] {expr {[string match spare_c010_* [$inst getName]] ? $inst : [continue]}}]
if {![llength $cells]} {
  error "check_spares_bad: cluster spare_c010 is not in $::env(SPARES_ODB)"
}
set nets {}
foreach inst $cells {
  if {[string match spare_c010_tie* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
write_db $::env(BAD_DIR)/spares_no_cluster.odb
puts "check_spares_bad: spare_c020_xor2_0/B left floating, and [llength $cells] cells and [llength $nets] tie nets\
  of spare_c010 removed"
