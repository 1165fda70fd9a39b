# Trunk nets without wire on Metal4 or Metal5 on the database in TRUNK_ODB: for each, its longest wire
# piece below Metal4, the span of its pins and the cells it joins, so that a reader can judge the grade
# check's 5 um reach round the pins (scripts/grade_check.tcl, which passes such nets). A report, not a
# check: it prints one line a net and a count.
read_db $::env(TRUNK_ODB)
source [file join [file dirname [info script]] .. flow hold.tcl]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set upper 0
  set longest 0
  set longest_layer ""
  set total 0
  foreach shape [::amc::wire_shapes $net] {
    if {[lindex $shape 0] ne "wire"} {
      continue
    }
    lassign $shape kind layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[$layer getName] in {Metal4 Metal5}} {
      set upper 1
      break
    }
    incr total $length
    if {$length > $longest} {
      set longest $length
      set longest_layer [$layer getName]
    }
  }
  if {$upper} {
    continue
  }
  incr count
  set pins [::amc::pin_boxes $net]
  set xs [concat {*}[lmap pin $pins {list [lindex $pin 0] [lindex $pin 2]}]]
  set ys [concat {*}[lmap pin $pins {list [lindex $pin 1] [lindex $pin 3]}]]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set cells [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"}}]
  puts [format "trunk_lower: %s longest %.2f um on %s, %.2f um below Metal4 in all, pins within a box of %.2f um (half-perimeter), %d pins: %s" \
    [$net getName] [expr {$longest / double($units)}] $longest_layer [expr {$total / double($units)}] \
    [expr {$span / double($units)}] [llength $cells] [join $cells ", "]]
}
puts "trunk_lower: $count trunk nets without Metal4 or Metal5 wire"
