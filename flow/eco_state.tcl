# A cell's state for the ECO rounds: its master, its place and the net on each pin. A net loses its
# wires when a cell on it changes any of the three; a pin swap changes only the nets.
proc ::amc::cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
