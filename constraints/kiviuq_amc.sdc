# Kiviuq-AMC constraints for the modes func and shift, chosen by MODE

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  error "kiviuq_amc.sdc: MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
  error "kiviuq_amc.sdc: unknown MODE $mode"
}

if {[info exists ::env(KIVIUQ_ROOT)]} {
  set project_root $::env(KIVIUQ_ROOT)
} else {
  set project_root [pwd]
}

source /opt/signoff/sdc.tcl

# Asynchronous clear and preset arcs
# A reset takes effect through the flops' clear pins, and some of those flops drive ports (out_valid,
# out_frame, ring_out_valid, ring_out_data) or clock-gate enables. OpenSTA times a path through a clear
# or preset pin to the flop's output only with this variable set, so it is set wherever these
# constraints are read: the flow, sign-off and the checks time those paths like any other.
set ::sta_preset_clear_arcs_enabled 1

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period 7.30 [get_ports clk]
  create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode pins
# The scan enable and the test mode hold one value in each mode, 0 in func and 1 in shift. The
# implementation flow sets SCAN_PINS_FREE to leave both free, so that the scan enable and the test-mode
# reset get their buffer trees and shift paths get hold repair.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  } else {
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
  }
}

# Limits and derates of the grade
source $project_root/flow/grade.tcl

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk rst_n ring_rst_n in_* ring_in_* scan_in*}]
set_load 0.010 [get_ports {out_* ring_out_* scan_out*}]

# West samples
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 2.9 [get_ports in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports in_*]

# East samples
set_output_delay {*}$core_outside -max 3.3 [get_ports out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports out_*]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 22.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 22.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan ports
# Chains are stitched by location, so a chain may start and end in either domain. The budgets are
# taken against clk, which the tester drives in shift together with ring_clk.
set_input_delay {*}$core_outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Resets
if {$mode eq "func" && ![info exists ::env(SCAN_PINS_FREE)]} {
  # rst_n and ring_rst_n are asynchronous. They are bounded to one core period, so that the release
  # reaches the synchronizers well inside a cycle of either clock. The hold check is dropped because the
  # release has no relation to either clock edge.
  # Each pin now reaches only the data input of its synchronizer's first flop, so it takes an input
  # delay of zero on that flop's clock, which the bound then overrides, or the endpoint would be
  # unconstrained.
  set_input_delay 0.0 -clock clk [get_ports rst_n]
  set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
  set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} elseif {$mode eq "func"} {
  # The implementation flow (SCAN_PINS_FREE) repairs the resets' hold as the tester drives them in
  # shift. Their setup is left to the sign-off modes, since at the core period the tester's input delay
  # at the mean clock arrival would use up the bound of the functional mode.
  set_input_delay {*}$core_outside 0.0 [get_ports {rst_n ring_rst_n}]
  set_false_path -setup -from [get_ports {rst_n ring_rst_n}]
} else {
  # In shift, scan_mode bypasses both synchronizers and the tester drives the resets on its own clock.
  set_input_delay {*}$core_outside -max 2.0 [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n ring_rst_n}]
}

# Clears into core registers
# A path from the core reset through a flop's clear pin into a core register is false. The capturing
# flop either has a clear on the same reset, which the recovery check brings in before the capture edge,
# or a synchronous reset that masks its data input, or no reset, and then it is loaded again before it
# is read, as after power-up. Every core reset lasts at least 54 core cycles. These paths run through the
# whole reset tree into ordinary logic and would miss by several ns. Ports, SRAM pins and clock-gate
# enables keep their paths through the clears, and the ring domain has no such path into its own
# registers. The exception starts at the synchronizer's second flop, not at clk, because a timer that
# prints a clock path's exceptions (as the mean clock arrival of the port budgets does) would otherwise
# list its 24,000 pins for every register.
set core_flop_data_pins {}
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "RESET_B"
      && [string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core_flop_data_pins $pin
  }
}
set core_reset_flop [get_cells u_core_reset.held*]
set_false_path -from $core_reset_flop -through [get_pins -hierarchical */RESET_B] -to $core_flop_data_pins

# Clock domain crossings
if {$mode eq "func"} {
  # Every crossing is a level request and acknowledge through a two-flop synchronizer, with data held
  # still while the request is high. The bound of one core period keeps the crossing data settled before
  # the synchronized request can sample it, and the hold check has no meaning between unrelated clocks.
  set_max_delay 7.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

  # Same reasoning for the ring-to-core direction: configuration snapshot, tree staging, window
  # commands and their requests.
  set_max_delay 7.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  # In shift every flop takes its scan input, so the ring-to-core data never reaches a core register's
  # functional input. Those inputs keep the shift period as their setup bound. Their hold check would
  # only read the ring tree's shorter insertion delay, so it is dropped. The chain's own change of clock
  # ends on a scan input behind its lockup latch, and keeps its hold check.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_core_link.*/D}]
}
