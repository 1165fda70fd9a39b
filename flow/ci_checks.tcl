# CI checks on the placed design: constraints as committed, macros and supplies
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(FLOW_ODB)
set failures {}

# Constraints
# Every warning while reading the committed SDC is an error, such as a name that matches nothing.
utl::teeStringBegin
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {Warning|Error} $line]} {
    lappend failures "setup: $line"
  }
}

# Macros
# Each one stays where the plan puts it, inside the core, on the manufacturing grid and clear of
# every other macro.
set block [ord::get_db_block]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $::amc::macro_plan]} {
  lappend failures "macros: [llength $macros] in the design, [llength $::amc::macro_plan] in the plan"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macros: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros: $name overlaps [$other getName]"
    }
  }
}

if {[catch {check_placement -verbose} result]} {
  lappend failures "placement: $result"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend failures "supply: check_power_grid -net $net: $result"
  }
}

# Verdict
# At most ten lines of each kind are printed, with the count of the rest.
puts "ci_checks: mode $::env(MODE), [llength $failures] failures"
set shown {}
foreach failure $failures {
  set kind [lindex [split $failure :] 0]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "  $failure"
  }
}
dict for {kind count} $shown {
  if {$count > 10} {
    puts "  $kind: [expr {$count - 10}] more"
  }
}
if {[llength $failures]} {
  exit 1
}
