# Damaged copies for check-chains-rejects and scan-shift-rejects: in the database chain 5 skips its flop
# at position 100, the write enables of the tree table and the amplitude histogram are tied high and the
# flop at position 200 of chain 6 is renamed into the spare prefix, and in the listing the flops at
# positions 10 and 11 of chain 2 are swapped
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]

set listing {}
set file [open $::env(STITCH_CHAINS)]
while {[gets $file line] >= 0} {
  lappend listing $line
}
close $file

set names {}
foreach line $listing {
  lassign [split $line " "] chain position name
  dict set names $chain $position $name
}
set before [[$block findInst [dict get $names 5 99]] findITerm Q]
set after [[$block findInst [dict get $names 5 101]] findITerm SCD]
$after disconnect
$after connect [$before getNet]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] bad_enable_tie]
set high [odb::dbNet_create $block bad_enable_high]
[$tie findITerm L_HI] connect $high
foreach macro {u_tree.u_table.u_macro u_hist.u_hist_amp.u_macro} {
  foreach pin {A_MEN A_WEN} {
    [[$block findInst $macro] findITerm $pin] disconnect
    [[$block findInst $macro] findITerm $pin] connect $high
  }
}

lassign [split [lindex $listing [lsearch -regexp $listing {^6 200 }]] " "] - - renamed - kind
if {$kind ne "flop"} {
  error "position 200 of chain 6 is not a flop"
}
[$block findInst $renamed] rename spare_c999_flop_0

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/stitch_bad.odb

set first [lsearch -regexp $listing {^2 10 }]
set one [split [lindex $listing $first] " "]
set two [split [lindex $listing $first+1] " "]
set listing [lreplace $listing $first $first+1 [join [lreplace $one 2 2 [lindex $two 2]] " "] [join [lreplace $two 2 2 [lindex $one 2]] " "]]
set file [open $::env(BAD_DIR)/chains_bad.txt w]
puts $file [join $listing \n]
close $file
