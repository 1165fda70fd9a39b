signoff-17: release 2.0 with the clear paths timed, from an empty build folder
================================================================================

``make signoff FLOW_CORES=14 CORES=12`` ran in a clean clone with an empty build folder and an empty
``HOME``, at commit ``d3015d1``: the ECO's second-round margin of 0.10 ns, the spectral estimator and the
line search following ``FFT_POINTS``, and static timing through the flops' clear pins with the false path
into core registers from ``u_core_reset.held`` and the place stage's reset branches (``signoff-16`` gives
how these came about). Later commits change only documents and run records.

The flow ran to its end, both ECO rounds included, and the sign-off command started on its database.
The command gives **SIGNOFF PASS** with 30 checks, its DRC finding no violation in 5,623 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5623 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   SIGNOFF PASS kiviuq_amc: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks that ``make signoff`` runs beside the command had all reported: floorplan, chains,
scan-shift, spares, fourstate, fourstate-walk, trunk-spacing, trunk-spacing-routed, power-sources and
unit pass, and **grade and grade-routed fail**, each on one trunk net with wire below Metal4 away from
its pins:

.. code-block:: text

   FAIL trunk_layers 586 of 586 trunk nets with wires, 135124 um on Metal4 and Metal5, 4714 um below,
        1 nets below Metal4 away from their pins (clknet_4_6_0_u_accum.gclk), 18 nets without Metal4 or Metal5
   FAIL trunk_layers 588 of 588 trunk nets with wires, 134658 um on Metal4 and Metal5, 4888 um below,
        1 nets below Metal4 away from their pins (clknet_5_5_0_clk_trunk_band_regs), 18 nets without Metal4 or Metal5

The second is the route step's database, where the clock layer passes routed
``clknet_5_5_0_clk_trunk_band_regs`` again, found two spacing faults on it at (846.7, 287.3) um and left
it out of their next pass; the first is the ECO's database, where the second round routed every clock
net again and its trunk pass, run twice, left ``delaynet_12_clk`` and ``clknet_4_6_0_u_accum.gclk`` off
Metal4 by its own count (the grade check passes the first within 5 um of its pins). The grade asks for every trunk on Metal4 and Metal5, so the run misses it on one net of
586, which a metal-only pass on that net must mend before release 2.0 can be signed off. The clock
measurement and the hand-off views were run beside the command on the same database and extraction
(below).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 267 s
   PASS  constrained  19 of 19 items passed, 433 s
   PASS  exceptions   3 of 3 items passed, 434 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle
                 paths, or false paths inside one clock, at constraints/kiviuq_amc.sdc:129
   PASS  clocks       16 of 16 items passed, 434 s
   PASS  sdc          23 of 23 items passed, 438 s
   PASS  gatesim      22 of 22 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 531 s

The checks that had passed: lock, design, bench (15 of 15), size, structure, antenna, crossings, equiv,
placement, coverage, grid, electrical, parasitics, corners, slack, constrained, exceptions, clocks, sdc,
gatesim (22 of 22), macros, power, mutants, routing, rtl, ir and lvs (11 of 11); frozen and rebuilt are
not applicable. The proof that
the note asks for is the reasoning in the constraints and in *Kiviuq-AMC specification*, section Clocks,
resets and modes; no bench assertion covers that false path. The mutant run left 4 survivors of the
functional sample and 5 of the control sample, among them ``u_ring_fit.u_gate.en`` stuck at 1, which no
bench run tells from the right design, since a clock gate held open changes only power.

The command's own timing, from its ``sta.tsv`` at the slow corner in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Worst slack
     - Where
   * - Setup
     - +0.020 ns
     - ``u_fft.u_twiddle1.re_sum_q[30]``
   * - Hold (fast corner, ``func`` and ``shift``)
     - +0.057 ns
     - ``u_fft.g_stage[6].u_butterfly.out_tag[3]``
   * - ``out_valid`` through its clear (3.3 ns output delay)
     - +0.814 ns
     - from ``u_core_reset.held``
   * - ``out_frame`` through its clear
     - +0.865 ns
     - from ``u_core_reset.held``
   * - ``ring_out_valid`` through its clear (22 ns)
     - +24.672 ns
     - from ``u_ring_reset.held``
   * - Clock-gate enables through a clear
     - +0.196 ns
     - ``u_fft.u_pipe_gate``, then ``u_ring_fit`` +0.210 ns
   * - Recovery
     - +0.448 ns
     - ``u_tree.decoded_rate[1]``

Stage times
-----------

From ``build/flow/stage_times.txt``, at 14 threads:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 192
   * - Floorplan
     - 33
   * - Global placement
     - 68
   * - Spare clusters
     - 4
   * - Design repair and legalization
     - 1,333
   * - Setup repair and reset branches
     - 110
   * - Scan stitching
     - 11
   * - Clock tree
     - 162
   * - Global route and repair
     - 467
   * - Detailed route with its passes
     - 2,138
   * - Final report and fill
     - 244
   * - GDS
     - 19
   * - Sign-off extraction for the first ECO round
     - 266
   * - First ECO round with its passes, final report and GDS
     - 1,944
   * - Sign-off extraction of the first round's result
     - 196
   * - Second ECO round with its passes, final report and GDS
     - 1,561

The flow took 8,758 s (2 h 26 min): 4,781 s to the GDS, against 6,521 s at 8 threads in
``signoff-15``, and 3,967 s for the two ECO rounds with their extractions. The machine's memory in use,
sampled every 20 s, peaked at 33.9 GB up to the first round's end, with light work beside the run (a CI
rehearsal of 7 min during the detailed placement, single-thread timing sessions).

The clear paths
---------------

The place stage branched the same 17 clear pins as in ``signoff-16``. The paths through the clears, in
a session of our own at the slow corner in ``func`` with the committed constraints, the grade's derates
and propagated clocks (``report_checks -through [get_pins -hierarchical */RESET_B]``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoint through a clear
     - Clock tree stage (estimated wires)
     - Routed, sign-off's extraction
     - First ECO round, its extraction
   * - ``out_valid`` (3.3 ns output delay)
     - +0.35 ns
     - +0.34 ns
     - +0.72 ns
   * - ``out_frame``
     - +0.58 ns
     - +0.41 ns
     - +0.76 ns
   * - ``ring_out_*`` (22 ns)
     - +24.33 ns
     - +23.59 ns
     - +23.60 ns
   * - Gate of ``u_fft.u_pipe_gate``
     - +0.08 ns
     - -0.28 ns
     - +0.09 ns
   * - Gate of ``u_ring_fit``
     - +0.02 ns
     - -0.02 ns
     - +0.11 ns
   * - Other clock-gate enables
     - +0.04 ns and up
     - +0.10 ns and up
     - +0.22 ns and up
   * - Worst recovery
     - +0.34 ns
     - +0.24 ns
     - +0.33 ns

Without ``sta_preset_clear_arcs_enabled``, as up to commit ``584d7cd``, none of these paths is timed:
the rejection copy of CI's constraint check finds no timed path to any of the 12 ports through its
flop's clear. On the routed database ``out_valid``'s path runs from the synchronizer
through the reset trunk and its own inverter:

.. code-block:: text

          2.86    2.86   clock network delay (propagated)
          0.37    3.24 v u_core_reset.held$_DFF_P_/Q (sg13g2_sdfrbpq_1)
          0.19    4.23 ^ reset_trunk_0/X (sg13g2_buf_16)
          0.11    5.21 v reset_branch_0/Y (sg13g2_inv_4)
          0.25    5.46 v u_ingress.out_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
          0.12    5.90 v out_valid (out)
                  6.24   data required time
                  0.34   slack (MET)

Clock measurement and hand-off views
------------------------------------

The clock measurement (``make own-clocks``) and the hand-off views (``make handoff-views``) were run
beside the command on its extraction and constraints, copied as the command wrote them, into folders of
their own. The clock measurement passed, every SRAM clock ahead of its read registers by 0.270 to
0.342 ns at the slow corner, and rejected the damaged copy. The views were built with the clear arcs
timed, and each view's check read the same worst slacks from the SDF as derated:

.. code-block:: text

   handoff: 108156 arcs of non-unate cell paths without a condition annotated from the timer
   handoff: setup_wns 0.0201 ns derated, 0.0201 ns from the SDF        (func, slow)
   handoff: hold_wns 0.0572 ns derated, 0.0571 ns from the SDF         (func, fast)

The shift views read the same both ways too, and ``make handoff-load handoff-load-rejects`` loaded every
view together (31 items, 0 failed, the func timing at setup +0.020 ns) and rejected the truncated LEF
(``FAIL lef_read ODB-0292``). In the views' port report ``out_valid`` meets its budget by the sign-off
figure, +0.814 ns from ``u_core_reset.held``.

Not judged
----------

``make signoff``'s own clock measurement and hand-off steps after the command had not run when this
record was written; the same steps had been run beside the command on its extraction (above). The stage columns above, but for the command's own
figures, are our own ``report_checks`` at the slow corner in ``func``.
