# Damaged copies for check-chain-plan-rejects: in the plan the last flop of chain 3 moved to the end of
# chain 4, and in the database the flop at position 200 of chain 6 renamed into the spare prefix
set file [open $::env(STITCH_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file

read_db $::env(CHAINS_ODB)
lassign [split [lindex $lines [lsearch -regexp $lines {^6 200 }]] " "] - - renamed - kind
if {$kind ne "flop"} {
  error "position 200 of chain 6 is not a flop"
}
[[ord::get_db_block] findInst $renamed] rename spare_c999_flop_0
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)

set last [lindex [lsearch -all -regexp $lines {^3 }] end]
lassign [split [lindex $lines $last] " "] chain position name clock kind
set lines [lreplace $lines $last $last]
lappend lines [join [list 4 [llength [lsearch -all -regexp $lines {^4 }]] $name $clock $kind] " "]

file mkdir [file dirname $::env(BAD_CHAINS)]
set file [open $::env(BAD_CHAINS) w]
puts $file [join $lines \n]
close $file
