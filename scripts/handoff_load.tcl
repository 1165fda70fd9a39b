# Reads the hand-off views together in one session, as chip integration will, and stops on any view
# that cannot be read or does not match the others
set dir $::env(HANDOFF_DIR)
set design kiviuq_amc
set failures 0
proc verdict {condition item text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr ::failures
  }
}
proc stop {} {
  puts "handoff_load: $::failures failed"
  exit 1
}

# Files
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set files [list $design.gds $design.lef $design.v ${design}_pg.v]
foreach {corner kit_corner} $corners {
  lappend files ${design}_$kit_corner.spef
  foreach mode {func shift} {
    lappend files ${design}_${mode}_$corner.lib ${design}_${mode}_$corner.sdc
  }
}
foreach file $files {
  verdict {[file size [file join $dir $file]] > 0} file_$file "[file join $dir $file]"
}
if {$failures} {
  stop
}

# GDS
# The stream must start with its HEADER record, end with ENDLIB and hold the block's top structure.
set stream [open $dir/$design.gds rb]
set text [read $stream]
close $stream
# A writer may pad the stream with zeros after ENDLIB.
set tail [string range $text end-2047 end]
set end [string last "\x00\x04\x04\x00" $tail]
verdict {[string range $text 0 3] eq "\x00\x06\x00\x02" && $end >= 0 && [string trim [string range $tail $end+4 end] \x00] eq ""} \
  gds_records "[file size $dir/$design.gds] bytes from HEADER to ENDLIB"
verdict {[string first "\x06\x06$design" $text] >= 0} gds_top "structure $design present"
unset text

# LEFs of the kit and the block
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $sram_lef/$sram.lef
}
if {[catch {read_lef $dir/$design.lef} message]} {
  puts "FAIL lef_read $message"
  incr failures
  stop
}
set master [[ord::get_db] findMaster $design]
verdict {$master ne "NULL"} lef_macro "macro $design in $dir/$design.lef"
if {$master eq "NULL"} {
  stop
}

# Liberty of the kit and the block, one scene for each mode and corner
set scenes {func_slow func_fast shift_slow shift_fast}
define_corners {*}$scenes
set kit_liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach scene $scenes {
  set corner [lindex [split $scene _] 1]
  foreach file [dict get $kit_liberty $corner] {
    read_liberty -corner $scene $file
  }
  if {[catch {read_liberty -corner $scene $dir/${design}_$scene.lib} message]} {
    puts "FAIL liberty_$scene $message"
    incr failures
  }
}
if {$failures} {
  stop
}

# Netlist, linked against the kit's cells and the SRAMs
if {[catch {read_verilog $dir/$design.v; link_design $design} message]} {
  puts "FAIL netlist $message"
  incr failures
  stop
}
set ports [lsort [lmap object [get_ports *] {get_full_name $object}]]
verdict {[llength $ports] > 0 && [llength [get_cells *]] > 0} netlist "[llength $ports] ports, [llength [get_cells *]] instances"

# Pins of every view against the netlist
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [$mterm getSigType]
    continue
  }
  set shapes 0
  foreach pin [$mterm getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  if {$shapes} {
    lappend lef_pins $name
  }
}
set lef_pins [lsort $lef_pins]
verdict {$lef_pins eq $ports} lef_pins "[llength $lef_pins] signal pins with shapes, [llength $ports] netlist ports"
verdict {[info exists supplies] && [lsort [dict keys $supplies]] eq {VDD VSS}} lef_supplies \
  "supply pins [expr {[info exists supplies] ? [lsort [dict keys $supplies]] : {none}}]"
foreach scene $scenes {
  set library ${design}_$scene
  set missing [lmap port $ports {expr {[llength [get_lib_pins -quiet $library/$design/$port]] ? [continue] : $port}}]
  set stream [open $dir/$library.lib]
  set groups [regexp -all {\mtiming\s*\(} [read $stream]]
  close $stream
  verdict {![llength $missing] && $groups > 0} liberty_$library \
    "[expr {[llength $ports] - [llength $missing]}] of [llength $ports] ports, $groups timing groups"
}

# Layers of the abstract
# Signals and their obstructions stay on Metal1 to Metal5 and the grid on TopMetal1, while TopMetal2
# belongs to the chip.
set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
set obstructed [lsort [dict keys $obstructed]]
verdict {$obstructed eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} lef_obstructions "on $obstructed"
set pin_layers {}
foreach mterm [$master getMTerms] {
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict {![dict exists $pin_layers TopMetal2]} lef_pin_layers "pins on [lsort [dict keys $pin_layers]]"

# Parasitics and constraints of each scene
foreach scene $scenes {
  set kit_corner [dict get $corners [lindex [split $scene _] 1]]
  if {[catch {read_spef -corner $scene $dir/${design}_$kit_corner.spef} message]} {
    puts "FAIL spef_$scene $message"
    incr failures
    continue
  }
  # Outputs that drive no net (clock tree load cells, unread SRAM ports) have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    puts "FAIL spef_$scene the annotation report did not parse"
    incr failures
    continue
  }
  set floating 0
  set missing {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [lsearch -all -inline -not [get_nets -quiet -of_objects $pin] NULL]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend missing $name
    } else {
      incr floating
    }
  }
  verdict {![llength $missing] && $floating == $unannotated && $partial == 0} spef_$scene \
    "$partial partially annotated, [llength $missing] driven nets without parasitics[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}], $floating unannotated outputs without a load"
}
set_cmd_units -capacitance fF
if {[catch {read_sdc $dir/${design}_func_slow.sdc} message]} {
  puts "FAIL sdc_func $message"
  incr failures
  stop
}
set setup [sta::worst_slack_cmd max]
verdict {abs($setup) < 1e-6} timing_func [format "setup WNS %.3f ns with the constraints of func, the netlist and its SPEF" [expr {$setup * 1e9}]]

puts "handoff_load: $failures failed"
if {$failures} {
  exit 1
}
