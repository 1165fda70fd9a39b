# Functional ECO of the line search's fold rule on the routed database
# The fold register's fan-in cone is taken out of release 1.2's final database and the patched
# synthesis's cone (flow/eco_fold_cone.tcl) is built in its place from the same register outputs. Only
# the new cells move: they go into the free sites nearest the cone once the fill there is taken out,
# with every other cell held. The nets of added and removed cells, and of wires over the new cells, lose
# their wires and get global routes and access points here; flow/eco_fold_route.tcl routes them.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(KIVIUQ_ROOT)/constraints/kiviuq_amc.sdc
source $::env(FOLD_CONE)
set block [ord::get_db_block]
set max_fanout 8

set register [$block findInst $fold_register]
if {$register eq "NULL"} {
  error "fold: register $fold_register not found"
}

# Old cone
# A cell goes when every load of its output is the register's D pin or another cell that goes.
set d_pin [$register findITerm D]
set old [dict create]
set changed 1
set candidates [list [[$d_pin getNet] getFirstOutput]]
while {$changed} {
  set changed 0
  set next {}
  foreach driver $candidates {
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $old [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] CLK] >= 0 || [$inst isDoNotTouch]} {
      continue
    }
    set exclusive 1
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal] && $load ne $d_pin && ![dict exists $old [[$load getInst] getName]]} {
        set exclusive 0
      }
    }
    if {!$exclusive} {
      lappend next $driver
      continue
    }
    dict set old [$inst getName] $inst
    set changed 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getFirstOutput]
      }
    }
  }
  set candidates [lsort -unique $next]
}
foreach name [lsort [dict keys $old]] {
  set inst [dict get $old $name]
  puts "fold: remove $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Register outputs of the new cone in this database
# A register output that is already at the fanout limit is taken from the least loaded repeater on it.
proc ::amc::loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
set source_nets [dict create]
dict for {name net} $fold_nets {
  switch [lindex $net 0] {
    cone { continue }
    port {
      set bterm [$block findBTerm [lindex $net 1]]
      set db_net [$bterm getNet]
    }
    leaf {
      set inst [$block findInst [lindex $net 1]]
      if {$inst eq "NULL"} {
        error "fold: register [lindex $net 1] of the new cone is not in the database"
      }
      set db_net [[$inst findITerm [lindex $net 2]] getNet]
    }
  }
  set choices [list $db_net]
  foreach load [$db_net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      lappend choices [[[$load getInst] findITerm X] getNet]
    }
  }
  set best ""
  foreach choice $choices {
    if {$choice eq "NULL" || [$choice getSigType] eq "CLOCK"} {
      continue
    }
    if {$best eq "" || [::amc::loads $choice] < [::amc::loads $best]} {
      set best $choice
    }
  }
  if {$best eq "" || [::amc::loads $best] >= $max_fanout} {
    error "fold: no net of [lrange $net 1 end] has room for another load"
  }
  dict set source_nets $name $best
}

# Cells and nets as they stand, for the touched nets and the frozen figures
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(KIVIUQ_ROOT)/flow/routing.tcl
global_route -start_incremental

# Old cone out
set touched [dict create]
set center_x 0
set center_y 0
foreach inst [dict values $old] {
  set box [$inst getBBox]
  set center_x [expr {$center_x + ([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {$center_y + ([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set old_count [dict size $old]
set d_net [$d_pin getNet]
$d_pin disconnect
foreach inst [dict values $old] {
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[::amc::loads $net] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# New cone in
set cell_map [dict create]
set net_map [dict create]
set index 0
dict for {name net} $fold_nets {
  if {[lindex $net 0] eq "cone"} {
    set new_net [odb::dbNet_create $block fold_eco_net_$index]
    $new_net setSigType SIGNAL
    dict set net_map $name $new_net
    incr index
  } else {
    dict set net_map $name [dict get $source_nets $name]
  }
}
set index 0
dict for {name cell} $fold_cells {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master fold_eco_cell_$index]
  dict set cell_map $name $inst
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
  puts "fold: add fold_eco_cell_$index $master_name for $name"
  incr index
}
$d_pin connect [dict get $net_map $fold_root]
foreach net [dict values $net_map] {
  dict set touched [$net getName] $net
}
global_connect

# Placement
# The new cells start at the middle of the old cone, and the fill in a window around it is taken out so
# that the legalizer can use those sites. Every other cell is held where it is. The window stays open
# until after routing, for the antenna repair's diodes, as the route step leaves fill to the end.
set dbu [$block getDbUnitsPerMicron]
set center_x [expr {$center_x / max(1, $old_count)}]
set center_y [expr {$center_y / max(1, $old_count)}]
if {$old_count == 0} {
  set location [$register getLocation]
  lassign $location center_x center_y
}
set window [expr {round($::env(FOLD_WINDOW_UM) * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $center_x) <= $window && abs($y - $center_y) <= $window} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend held $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  } else {
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}

# Every held cell must stand where it stood
set moved 0
foreach {inst status} $held {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
    puts "fold: [$inst getName] moved"
    incr moved
  }
}
if {$moved} {
  error "fold: $moved held cells moved"
}
dict for {name inst} $cell_map {
  puts "fold: [$inst getName] placed at [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]"
}

# Nets over the new cells
# A net that was routed across the fill on Metal1 or Metal2 where a new cell now stands can cover its
# pins, and the router cannot reach them while that net is held (a short of res_features[69] with a new
# net on Metal2), so such nets are routed again too.
source $::env(KIVIUQ_ROOT)/flow/hold.tcl
set boxes [lmap inst [dict values $cell_map] {$inst getBBox}]
set low_layers [lmap name {Metal1 Metal2} {[ord::get_db_tech] findLayer $name}]
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  foreach shape [::amc::wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x0 y0
      set x1 $x0
      set y1 $y0
      set layer [expr {[$via getBottomLayer] ne "NULL" ? [$via getBottomLayer] : "NULL"}]
    } else {
      lassign $shape kind layer x0 y0 x1 y1
    }
    if {$layer ni $low_layers} {
      continue
    }
    foreach box $boxes {
      if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
        dict set touched [$net getName] $net
        lappend crossing [$net getName]
      }
    }
  }
}
puts "fold: [llength [lsort -unique $crossing]] nets cross the new cells on Metal1 or Metal2: [lsort -unique $crossing]"

# Touched nets lose their wires
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fold: $old_count cells removed, [dict size $cell_map] cells added, $fill_removed fill cells taken out,\
  [dict size $touched] nets to route again"
global_route -end_incremental

# The router's pin access runs here, with no net held, and the route in a session of its own
# (flow/eco_fold_route.tcl). With most nets special, the router crashed writing back the new cells'
# access points (signal 11 in dbITerm::setAccessPoint), and pin access in the routing session left the
# router reading the nets as they were before they were held.
pin_access
write_db $::env(ECO_RESULTS)/6_0_fold.odb
