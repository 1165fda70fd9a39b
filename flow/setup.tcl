# Kiviuq-AMC floorplan figures, shared by the flow scripts and the floorplan check

# The flow sources its hooks inside procedures, so the figures live in their own namespace.
namespace eval ::amc {
  # Outline
  # The die and core are those of release 1.3, fixed at RTL freeze of release 2.0. Sized again from a
  # new synthesis, a drift of more than +0.57% of the cell area would add a row to the core and take the
  # die over the die-area goal, so the new netlist's starting utilization is reported against the
  # target instead (specification, section Floorplan).
  variable die_width 2412.96
  variable die_height 1508.22
  variable utilization 0.52
  variable die_aspect 1.6
  variable core_margin_x 10.08
  variable core_margin_y 11.34
  variable row_height 3.78
  variable site_width 0.48

  # Channels between the macro rows
  variable west_corridor 100.32
  variable spine_gap 40.32
  variable channel_height 98.28
  variable pin_keepout 3.78

  # Macro plan, south to north: instance pattern, master, row, column, orientation
  variable macro_plan {
    {*u_hist*u_hist_amp*    RM_IHPSG13_2P_256x32_c2_bm_bist south_edge west MX}
    {*u_hist*u_hist_phase*  RM_IHPSG13_2P_256x32_c2_bm_bist south_edge east MX}
    {*u_tree*u_table*       RM_IHPSG13_1P_64x64_c2_bm_bist  south_tier east MX}
    {*u_accum*u_spec_power* RM_IHPSG13_2P_256x32_c2_bm_bist north_tier west R0}
    {*u_accum*u_spec_env*   RM_IHPSG13_2P_256x32_c2_bm_bist north_tier east R0}
    {*u_fft*u_delay128*     RM_IHPSG13_2P_256x32_c2_bm_bist north_edge west R0}
    {*u_fft*u_delay64*      RM_IHPSG13_2P_256x32_c2_bm_bist north_edge east R0}
  }
}

# Timing views for sessions outside the stock flow, by corner
namespace eval ::amc {
  variable liberty [dict create \
    slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]]
}

# Both corners and one database, as the stock flow loads them
proc ::amc::load {odb} {
  variable liberty
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [dict get $liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# The one instance of a master whose name matches the pattern; anything else is an error.
proc ::amc::macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single $master matches $pattern ([llength $found] found)"
  }
  return [lindex $found 0]
}

# Split the net of a tie cell so that each tie drives at most 8 cell inputs, the kit's fanout limit, or a
# single macro pin. The cell inputs go in name order, which keeps the bits of one register on one tie.
# A macro pin gets its own tie because a tie shared along a macro edge gives a long net whose slew
# breaks the macro's 0.6 ns input limit.
proc ::amc::share_tie {tie} {
  set block [ord::get_db_block]
  set master [$tie getMaster]
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set loads [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set groups {}
  set cells {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend groups [list $iterm]
    } else {
      lappend cells $iterm
    }
  }
  for {set first 0} {$first < [llength $cells]} {incr first 8} {
    lappend groups [lrange $cells $first [expr {$first + 7}]]
  }

  set count 0
  foreach group [lrange $groups 1 end] {
    set name [$tie getName]_$count
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_out]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr count
  }
  return $count
}

# Lower-left corner of every macro in core coordinates, from the core size: {pattern {x y}}
# The rows stack from both core edges inward, so the main band takes whatever height remains.
proc ::amc::macro_origins {core_width core_height} {
  variable macro_plan
  variable west_corridor
  variable spine_gap
  variable channel_height
  variable row_height
  variable site_width
  set db [ord::get_db]
  set height_of {}
  set width_of {}
  foreach entry $macro_plan {
    lassign $entry pattern master row column
    set cell [$db findMaster $master]
    set units [[$db getTech] getDbUnitsPerMicron]
    dict set height_of $row [expr {[$cell getHeight] / double($units)}]
    if {$column eq "west"} {
      dict set width_of $row [expr {[$cell getWidth] / double($units)}]
    }
  }

  set south_tier [expr {[dict get $height_of south_edge] + $channel_height}]
  set north_edge [expr {$core_height - [dict get $height_of north_edge]}]
  set north_tier [expr {$north_edge - $channel_height - [dict get $height_of north_tier]}]
  set row_y [dict create south_edge 0.0 south_tier $south_tier north_tier $north_tier north_edge $north_edge]

  set origins {}
  foreach entry $macro_plan {
    lassign $entry pattern master row column
    set x $west_corridor
    if {$column eq "east"} {
      set x [expr {$west_corridor + [dict get $width_of south_edge] + $spine_gap}]
    }
    set y [dict get $row_y $row]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
    dict set origins $pattern [list $x $y]
  }
  return $origins
}
