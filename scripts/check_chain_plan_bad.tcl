# A damaged chain plan for check-chain-plan-rejects: the last flop of chain 3 moved to the end of chain 4
set file [open $::env(STITCH_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file

set last [lindex [lsearch -all -regexp $lines {^3 }] end]
lassign [split [lindex $lines $last] " "] chain position name clock kind
set lines [lreplace $lines $last $last]
lappend lines [join [list 4 [llength [lsearch -all -regexp $lines {^4 }]] $name $clock $kind] " "]

file mkdir [file dirname $::env(BAD_CHAINS)]
set file [open $::env(BAD_CHAINS) w]
puts $file [join $lines \n]
close $file
