# Nets whose extracted RC is cut in two, on the database RC_ODB
# Sign-off extracts with the PDK's OpenRCX rules and fails a net whose RC network leaves some of its
# pins unreached. They are found here the same way, and their names go to RC_NETS, one a line.
source $::env(KIVIUQ_ROOT)/flow/setup.tcl
::amc::load $::env(RC_ODB)

# Extraction as sign-off sets it up, at the slow corner
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [file rootname $::env(RC_NETS)].spef
write_spef $spef
read_spef -corner slow $spef

# The drivers under "partially unannotated" are followed by their loads, indented further.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
set nets {}
set partial 0
set found -1
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> found]} {
    set partial 1
  } elseif {[regexp {^Found} $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> pin]} {
    set block [ord::get_db_block]
    set driver "NULL"
    foreach name [list $pin [string map {\\ ""} $pin]] {
      if {$driver eq "NULL"} {
        set driver [$block findITerm $name]
      }
      if {$driver eq "NULL"} {
        set driver [$block findBTerm $name]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 32 "RC opens: driver $pin not found"
    }
    lappend nets [[$driver getNet] getName]
  }
}
if {![regexp -line {^Found \d+ unannotated drivers} $text]} {
  utl::error FLW 31 "RC opens: the annotation report has no count of unannotated drivers"
}
if {$found < 0} {
  set found 0
}
if {[llength $nets] != $found} {
  utl::error FLW 30 "RC opens: $found partial drivers reported, [llength $nets] read"
}
set stream [open $::env(RC_NETS) w]
puts -nonewline $stream [join $nets \n]
close $stream
file delete $spef
utl::report "RC opens: [llength $nets] nets[expr {[llength $nets] ? ": [join $nets]" : ""}]"
