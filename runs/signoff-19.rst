signoff-19: release 2.0 with the clock layer passes' ladder
===========================================================

``make signoff FLOW_CORES=14 CORES=12`` ran at commit ``9e087f3`` in a clone whose build folder held
the stages of ``signoff-17`` (commit ``d3015d1``), with a ``HOME`` that was emptied before
``signoff-18``. Between the two commits only the clock layer passes changed (``flow/clock_layers.tcl``
and the loop that starts them in ``flow/flow.mk``), besides documents, run records and the pending list. Each stage runs again when the content of its inputs
changes, so synthesis, the floorplan, placement, the spares, stitching, the clock tree and global
routing were kept from ``signoff-17``, and the route step and everything after it ran again. The route
step's database came out equal to that of the stopped run ``signoff-18`` (commit ``46dc6b6``, the same
route step), so the final report, the GDS and the first extraction were kept from that run, and the two
ECO rounds ran here.

Run ``signoff-18`` was stopped in the first ECO round's trunk pass, where seven pass sessions, each
started from inside the one before and waiting for it, held the machine's 48 GB. Run ``layers-04``
gives that round and the two changes of commit ``9e087f3``.

Verdict
-------

The command gives **SIGNOFF PASS** with 30 checks, its DRC finding no violation in 6,844 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 307 s
   PASS  lvs          11 of 11 items passed, 939 s
   PASS  drc          3 of 3 items passed, 6844 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s
   SIGNOFF PASS kiviuq_amc: 30 passed; not applicable: frozen, rebuilt, levels, record

The other checks pass as well: lock, design, size, bench (15 of 15), structure, placement, antenna,
crossings, equiv, coverage (99.2% lines, 97.3% branches), grid, parasitics, electrical, corners,
exceptions, clocks (port skew 0.324 ns at the slow corner), constrained, sdc, macros, gatesim (22 of
22), power (84.94 mW), mutants, routing, rtl and ir (0.072%, 0.862 mV on ``VDD``).

The exceptions check notes again that the false path into core registers (``constraints/kiviuq_amc.sdc``
line 129) needs the project's proof or assertion. The proof is the reasoning in the constraints and in
*Kiviuq-AMC specification*, section Clocks, resets and modes, and no bench assertion covers it. The
mutant run caught 26 of 30 functional and 15 of 20 control mutants (one more proved equivalent), above
the limits of 85% and 70%. These survived, and no bench run tells them from the right design:

.. code-block:: text

   survivor 0 (all): rtl/amc_ring_node.sv:476: u_ring_node.read_addr[4] inverted in 'read_addr < ADDR_FEATURE0 + 16'(FEATURES)'
   survivor 5 (all): rtl/amc_clock_gate.sv:9: u_ring_fit.u_gate.en stuck at 1 at pin GATE of u_ring_fit.u_gate.u_gate
   survivor 12 (all): rtl/amc_divider.sv:40: u_line_search.u_divider.g_split.low_result[13] stuck at 0
   survivor 19 (all): rtl/amc_tree.sv:127: u_tree.decoded_leaf is never reset
   survivor 90 (control): rtl/amc_spectral.sv:373: the case match for 'SCAN: begin' stuck at 1 (u_spectral.half_first)
   survivor 96 (control): rtl/amc_ring_node.sv:442: u_ring_node.write_win_cmd stuck at 1 in 'write_win_cmd && win_ok'
   survivor 103 (control): rtl/amc_hist_update.sv:78: 'source_1 == FROM_MACRO' stuck at 1 (u_hist.u_amp_update.rd_en)
   survivor 105 (control): rtl/amc_spectral.sv:373: the case match for 'SCAN: begin' inverted (u_spectral.half_last)
   survivor 106 (control): rtl/amc_spectral.sv:315: the case match for 'SUM: begin' stuck at 1 (u_spectral.moment_carry)

The clock layer passes
----------------------

Every pass ended with no clock net on the wrong layers and no gap below the trunk rule:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Database
     - Leaf and spacing passes
     - Trunk passes
   * - Route step
     - 14 leaf nets in one pass; 1 ordinary net (``u_fft.g_stage[3].butterfly_tag[8]``) routed again
       for spacing
     - 16 nets, 2 router violations, not kept; 15 nets kept, ``clknet_5_5_0_clk_trunk_band_regs`` left;
       that net at step 1 with ``clknet_5_8_0_u_cordic.gclk`` and ``clk_trunk_spine`` (pin windows of
       4.5 um), kept
   * - First ECO round
     - 5 leaf nets; 1 ordinary net (``_010681_``) for the gap left by the trunk pass
     - 31 nets, 1 router violation, not kept; 30 kept with the 0.328 um gap of
       ``clknet_5_7_0_clk_trunk_band_regs`` left to the spacing pass; ``clknet_4_6_0_u_accum.gclk`` at
       step 1 not kept, at step 2 (a new global route) kept
   * - Second ECO round
     - 8 leaf nets; no gap
     - 34 nets in one pass, kept

.. code-block:: text

   route step, trunk pass 3
   Clock layers: clknet_5_5_0_clk_trunk_band_regs tried again alone, step 1
   Clock layers: pin windows of 4.5 um, and 2 trunk nets near its wire below Metal4 routed again with it: clknet_5_8_0_u_cordic.gclk clk_trunk_spine
   Clock layers: 3 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   second ECO round, trunk pass 1
   Clock layers: 34 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers

Own checks
----------

The own checks that ``make signoff`` runs beside the command all pass, the grade check now on both
databases (it failed on each in ``signoff-17``):

.. code-block:: text

   own-checks: PASS floorplan, chains, scan-shift, spares, fourstate, fourstate-walk
   own-checks: PASS grade, grade-routed, trunk-spacing, trunk-spacing-routed, power-sources, unit
   final database
   PASS trunk_layers 587 of 587 trunk nets with wires, 135420 um on Metal4 and Metal5, 4653 um below,
        0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
   PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
   Spacing: 587 nets checked, 0 faults
   route step's database
   PASS trunk_layers 588 of 588 trunk nets with wires, 134668 um on Metal4 and Metal5, 4874 um below,
        0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
   PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
   Spacing: 588 nets checked, 0 faults

The spare check finds 154 of 154 clusters with the largest register distance 171.18 um, the chains are
8 x 1,530 flops, the four-state walk gives 17 of 17 results known and equal on both seeds, and the line
search's high-rate check gives 32 of 36 cases with the 4 listed misses. The 18 trunk nets without Metal4
or Metal5 (``scripts/trunk_lower.tcl`` on the final database) are 16 two-pin nets from a clock gate or
the register band's root to its first buffer, with their pins within 15 um, and two tree nets whose
pins span 33 and 39 um, with Metal3 pieces of 10.3 and 15.1 um.

Timing
------

The command's own timing, from its ``sta.tsv`` files (setup at the slow corner in ``func``, hold at the
fast corner in both modes):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - ``signoff-17``
     - ``signoff-19``
     - Where (``signoff-19``)
   * - Setup
     - +0.020 ns
     - +0.0199 ns
     - ``u_fft.u_twiddle1.re_sum_q[30]``
   * - Hold
     - +0.057 ns
     - +0.074 ns
     - ``scan_in[6]`` to ``u_phase_stat.part_low_2[9]``, scan data pin
   * - ``out_valid`` through its clear (3.3 ns output delay)
     - +0.814 ns
     - +0.724 ns
     - from ``u_core_reset.held``
   * - ``out_frame`` through its clear
     - +0.865 ns
     - +0.768 ns
     - from ``u_core_reset.held``
   * - ``ring_out_valid`` through its clear (22 ns)
     - +24.672 ns
     - +24.673 ns
     - from ``u_ring_reset.held``
   * - Clock-gate enables through a clear
     - +0.196 ns
     - +0.096 ns
     - ``u_fft.u_pipe_gate``, then ``u_ring_fit`` +0.097 ns
   * - Recovery
     - +0.448 ns
     - +0.326 ns
     - ``u_tree.decoded_rate[3]``

Stage times
-----------

From ``build/flow/stage_times.txt``, at 14 threads. The stages up to global routing are ``signoff-17``'s
and are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16

   * - Stage
     - Run
     - Time (s)
   * - Detailed route with its passes
     - ``signoff-19`` (``signoff-18``: 2,003)
     - 2,319
   * - Final report and fill
     - ``signoff-18``
     - 286
   * - GDS
     - ``signoff-18``
     - 30
   * - Sign-off extraction for the first ECO round
     - ``signoff-18``
     - 361
   * - First ECO round with its passes, final report and GDS
     - ``signoff-19``
     - 2,209
   * - Sign-off extraction of the first round's result
     - ``signoff-19``
     - 232
   * - Second ECO round with its passes, final report and GDS
     - ``signoff-19``
     - 1,781

The route step ran beside a CI rehearsal of 7 min and the copies of run ``layers-04`` (4 threads), which
slowed it against ``signoff-18``'s 2,003 s without changing its result. The machine's memory in use,
sampled every minute, peaked at 28.4 GB, at the start of the command; the clock layer passes now hold
one session of about 7 GB at a time.

Clock measurement and hand-off views
------------------------------------

After the command, ``make signoff`` ran the clock measurement on its extraction and then ``make handoff``
in its own sequence. The measurement passes (``clk`` at the slow corner from 2.092 to 2.841 ns, mean
2.458 ns; every SRAM's clock 0.131 to 0.338 ns ahead of its read registers) and rejects the damaged copy
(1 of 11,508 pins over 150 ps, 1,316.6 ps). Each view's SDF check gives the derated figures back (func
at the slow corner: setup 0.0199 ns, hold 0.1384 ns), and the load reads every view together:

.. code-block:: text

   PASS liberty_kiviuq_amc_func_slow 93 of 93 ports, 136 timing groups
   PASS liberty_kiviuq_amc_shift_slow 93 of 93 ports, 153 timing groups
   PASS timing_func setup WNS 0.020 ns with the constraints of func, the netlist and its SPEF
   handoff_load: 0 failed
   FAIL lef_read ODB-0292          (the copy with the LEF cut after 400 lines, rejected)

The load passes 31 of 31 items. *Kiviuq-AMC integration notes* take their figures from these views and
reports.

Not run
-------

Synthesis, placement, the clock tree and global routing were not run again in this run; their results
are ``signoff-17``'s, with the same inputs. The command's DRC does not check metal density, as its note
says.
