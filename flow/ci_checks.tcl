# CI checks on the global placement: constraints, macros and supplies
source $::env(KIVIUQ_ROOT)/flow/spare_plan.tcl
::amc::load $::env(FLOW_ODB)
set failures {}

# Constraints
# Every warning while reading the SDC is an error, such as a name that matches nothing. CI_SDC names
# another file than the committed one, for the check's rejection case.
set sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
if {[info exists ::env(CI_SDC)]} {
  set sdc $::env(CI_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]

# Warnings with the pins or ports that check_setup lists under each
set warnings {}
foreach line [split $text \n] {
  if {[regexp {Warning|Error} $line]} {
    lappend warnings [list $line {}]
  } elseif {[llength $warnings] && [regexp {^\s+(\S+)} $line -> item]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $item]]
  }
}

# Spare flops have their clocks tied low until an ECO connects them. Sign-off leaves such constant clock
# pins out and check_setup lists them, so they are the only unclocked register pins allowed, all of them
# and exactly once each. The first five pins of any other warning join its line.
set spare_clocks [lsort [lmap cluster [::amc::spare_plan] {expr {"[lindex $cluster 0]_flop_0/CLK"}}]]
foreach warning $warnings {
  lassign $warning line items
  if {[regexp {unclocked register/latch pins} $line] && [lsort $items] eq $spare_clocks} {
    puts "ci_checks: [llength $items] unclocked register pins, the clocks of the planned spare flops"
    continue
  }
  lappend failures "setup: $line [lrange $items 0 4]"
}

# Reset paths to the ports
# The east and ring outputs that a reset clears fall through their flop's clear pin, and each must
# carry a timed path through that pin, which OpenSTA gives only with its clear and preset arcs enabled.
if {[info exists ::env(MODE)] && $::env(MODE) eq "func"} {
  proc port_clear {port} {
    set net [get_nets -quiet [get_full_name $port]]
    for {set level 0} {$level < 8} {incr level} {
      set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set clear [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B"]
      if {[llength $clear]} {
        return $clear
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        return {}
      }
      set net [get_nets -of_objects $inputs]
    }
    return {}
  }
  foreach port [get_ports {out_valid out_frame ring_out_valid ring_out_data*}] {
    set name [get_full_name $port]
    set clears [port_clear $port]
    if {[llength $clears] != 1} {
      lappend failures "reset: no flop with a clear pin drives $name through buffers"
      continue
    }
    if {![llength [find_timing_paths -through $clears -to $port -path_delay max]]} {
      lappend failures "reset: no timed path to $name through [get_full_name $clears]"
    } else {
      puts "ci_checks: $name has a timed path through [get_full_name $clears]"
    }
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

# Standard cells
# The placement is global, so the cells overlap and sit off their rows until legalization, and
# check_placement would fail on every one. Here each cell must be placed with its centre in the core,
# since a few flops at the core's edge overhang it by up to a micron.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![$inst isPlaced] || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    lappend failures "placement: the centre of [$inst getName] is not placed in the core"
  }
}

# Supplies
# The port buffers of the stock placement step get their supply pins connected only after detailed
# placement (flow/place.tcl), so the database's own connection rules are applied here first, in this
# session only. The grid is checked without the cells that are not fixed, which reach their rails only
# once they are legal.
proc unconnected_supplies {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}
puts "ci_checks: [llength [unconnected_supplies]] supply pins on no net before the connection rules"
global_connect
foreach pin [unconnected_supplies] {
  lappend failures "supply: $pin is on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend failures "supply: check_power_grid -net $net -floorplanning: $result"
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
