# Pin placement: samples west and east at the main band, clocks, resets, ring and test south
source $::env(KIVIUQ_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($units)}]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]
set origins [::amc::macro_origins $core_width $core_height]

# Main band and spine
set db [ord::get_db]
set tier_height [expr {[[$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist] getHeight] / double($units)}]
set band_bottom [expr {$core_y0 + [lindex [dict get $origins *u_tree*u_table*] 1] + $tier_height}]
set band_top [expr {$core_y0 + [lindex [dict get $origins *u_accum*u_spec_power*] 1]}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set spine_x [expr {$core_x0 + [lindex [dict get $origins *u_hist*u_hist_phase*] 0] - $::amc::spine_gap / 2.0}]
set south_macros_end [expr {$core_x0 + [lindex [dict get $origins *u_hist*u_hist_phase*] 0] \
  + [[$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth] / double($units)}]

# Each pin goes on a track of its layer: Metal3 rows every 0.42 um, Metal2 columns every 0.48 um.
proc ::amc::pin_column {names layer edge start pitch die_width} {
  set index 0
  foreach name $names {
    if {$edge eq "south"} {
      set x [expr {round(($start + $index * $pitch) / 0.48) * 0.48}]
      place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.30 0.80} -force_to_die_boundary
    } else {
      set y [expr {round(($start + $index * $pitch) / 0.42) * 0.42}]
      set x [expr {$edge eq "west" ? 0 : $die_width}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.80 0.30} -force_to_die_boundary
    }
    incr index
  }
}

proc ::amc::bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West samples
set west [concat in_valid in_sync [::amc::bus in_i 12] [::amc::bus in_q 12]]
set pitch 8.4
::amc::pin_column $west Metal3 west [expr {$band_middle - $pitch * ([llength $west] - 1) / 2.0}] $pitch $die_width

# East samples
set east [concat out_valid out_sync out_frame [::amc::bus out_i 12] [::amc::bus out_q 12]]
::amc::pin_column $east Metal3 east [expr {$band_middle - $pitch * ([llength $east] - 1) / 2.0}] $pitch $die_width

# Core clock and reset
# clk enters at the foot of the spine between the south macros, where the trunk starts.
::amc::pin_column {rst_n clk} Metal2 south [expr {$spine_x - 4.8}] 4.8 $die_width

# Ring, its clock and reset, and test, in the south-east corner
set south_east [concat ring_rst_n ring_clk ring_in_valid [::amc::bus ring_in_data 8] \
  ring_out_valid [::amc::bus ring_out_data 8] scan_mode scan_en [::amc::bus scan_in 8] [::amc::bus scan_out 8]]
::amc::pin_column $south_east Metal2 south [expr {$south_macros_end + 40.0}] 4.8 $die_width
