# Spacing check of chosen nets on a routed database (flow/spacing.tcl): SPACING_ODB is the database and
# SPACING_NETS a file of net names, "clock" for every clock net or "trunk" for every net with the trunk
# rule. The DEF that gives the wire patches goes to SPACING_DEF, else beside the database. Exits 1 on any
# fault.
read_db $::env(SPACING_ODB)
source $::env(KIVIUQ_ROOT)/flow/spacing.tcl
set block [ord::get_db_block]
if {$::env(SPACING_NETS) eq "clock"} {
  set targets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}}]
} elseif {$::env(SPACING_NETS) eq "trunk"} {
  set targets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] ? $net : [continue]}}]
  if {![llength $targets]} {
    utl::error FLW 25 "Spacing: no net carries a non-default rule in $::env(SPACING_ODB)"
  }
} else {
  set stream [open $::env(SPACING_NETS)]
  set targets {}
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} {
      utl::error FLW 21 "Spacing: no net $name"
    }
    lappend targets $net
  }
  close $stream
}
# SPACING_DAMAGE=1 first adds, to the first net checked, a Metal3 box 0.1 um below a Metal3 wire of
# another net, which the check must report.
if {[info exists ::env(SPACING_DAMAGE)] && $::env(SPACING_DAMAGE)} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set victim ""
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in [lmap t $targets {$t getName}]} {
      continue
    }
    foreach shape [::amc::wire_shapes $net] {
      if {[lindex $shape 0] eq "wire" && [[lindex $shape 1] getName] eq "Metal3"} {
        set victim [list $net {*}[lrange $shape 1 5]]
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  lassign $victim net layer x0 y0 x1 y1
  set gap [expr {round(0.1 * $units)}]
  set height [expr {round(0.2 * $units)}]
  set copy [odb::dbSWire_create [lindex $targets 0] ROUTED]
  odb::dbSBox_create $copy $layer $x0 [expr {$y0 - $gap - $height}] $x1 [expr {$y0 - $gap}] COREWIRE 1
  puts "Spacing: damaged copy, a box of [[lindex $targets 0] getName] 0.1 um below [$net getName] on Metal3"
}
set def [expr {[info exists ::env(SPACING_DEF)] ? $::env(SPACING_DEF) : "[file rootname $::env(SPACING_ODB)]_spacing.def"}]
file mkdir [file dirname $def]
write_def $def
set faults [::amc::spacing_faults $targets [::amc::def_patches $def]]
file delete $def
foreach fault $faults {
  puts [format "Spacing: FAIL %s %s %s gap %.3f um, needs %.3f um, at (%.3f, %.3f)" {*}$fault]
}
puts "Spacing: [llength $targets] nets checked, [llength $faults] faults"
exit [expr {[llength $faults] ? 1 : 0}]
