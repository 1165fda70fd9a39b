# Power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 straps over the SRAM supply bands
source $::env(KIVIUQ_ROOT)/flow/setup.tcl

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps run north-south and are the block's supply pins; the chip's TopMetal2 straps cross
# them. The rails take their current through via stacks where a strap crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0 -spacing 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each macro has VDD! at its pin edge, VDDARRAY! at the far edge and VSS! over its whole height, all as
# upright Metal4 pins. Metal5 straps are laid on the bands that the pins cover, read from the master, so
# every band is crossed by at least two straps of its net, with VSS straps between them.
set strap_width 2.0
set strap_pitch 16.0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry $::amc::macro_plan {
  lassign $entry pattern master row column orientation
  set inst [::amc::macro $pattern $master]
  set cell [$inst getMaster]
  set height [expr {[$cell getHeight] / double($units)}]

  set bands {}
  foreach term [$cell getMTerms] {
    if {[$term getName] ni {VDD! VDDARRAY!}} {
      continue
    }
    set lower $height
    set upper 0.0
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "Metal4" && [$shape yMax] - [$shape yMin] < [$cell getHeight]} {
          set lower [expr {min($lower, [$shape yMin] / double($units))}]
          set upper [expr {max($upper, [$shape yMax] / double($units))}]
        }
      }
    }
    if {$orientation eq "MX"} {
      lassign [list [expr {$height - $upper}] [expr {$height - $lower}]] lower upper
    }
    lappend bands [list $lower $upper]
  }

  set grid macro_[string map {. _ / _} [$inst getName]]
  # The instance list is read as regular expressions, and tie cells are named after the macro they serve.
  set instance_regex ^[string map {. \\.} [$inst getName]]\$
  define_pdn_grid -name $grid -macro -instances $instance_regex -halo {0 0 0 0} -grid_over_boundary
  foreach band $bands {
    lassign $band lower upper
    set count [expr {max(2, int(($upper - $lower) / $strap_pitch))}]
    set step [expr {($upper - $lower) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set power [expr {round(($lower + ($index + 0.5) * $step - $strap_width / 2.0) * 100.0) / 100.0}]
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -offset $power -nets VDD
      if {$index > 0} {
        set ground [expr {round(($power - $step / 2.0) * 100.0) / 100.0}]
        add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -offset $ground -nets VSS
      }
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
