signoff-10: clean ``make signoff`` at ``93d2eb8``, with the clock layer and spacing passes; the release 1.2 run
===============================================================================================================

.. image:: signoff-10.png

The picture shows the final database with each standard cell coloured by the top-level unit it belongs
to (logic cells take the unit of the registers they connect to; buffers, ties and clock tree cells are
grey) and the clock trunk on Metal4 and Metal5 as black lines. It is made by ``make flow-picture-units``.

A clone of commit ``93d2eb8`` ran ``make signoff FLOW_CORES=12 CORES=12`` into an empty build folder,
with an empty ``HOME``, from 21:22, and stayed at that commit throughout. At ``93d2eb8`` the clock layer
passes (leaf, then trunk) and the new spacing pass run after the route step and again after the ECO
(``flow/clock_layers.tcl``), and the own checks include the trunk-rule spacing on both databases.
Synthesis to the routed database with its passes took 1 h 15 min, the finish, GDS and extraction
8 minutes, the ECO with its passes, final report and GDS 27 minutes, and the command
2 h 9 min (23:12 to 01:22), most of it in DRC (7,761 s). Beside it ran the CI rehearsal ``ci-18`` (21:23 to
21:57), the sign-off command's routing check on ``layers-03``'s ``t2`` (2 threads, to 22:19), and the
timing of the ECO's database before its passes (3 threads, 23:13 to 23:28, below).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 412 s
   PASS  routing      6 of 6 items passed, 589 s
   PASS  lvs          11 of 11 items passed, 922 s
   PASS  drc          3 of 3 items passed, 7761 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kiviuq_amc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench (15 of 15 items, 11 runs), coverage (99.2% lines, 97.3%
branches), mutants (27 of 30, 15 of 20 control), gatesim (22 of 22), size, equiv, rtl (13,063 of 13,101
registers' next states proved, 38 on random cycles), structure, crossings, placement, macros, grid,
routing (with its note that nets with a non-default rule are held to the LEF's spacing), antenna,
power, ir, DRC with no violation (862 KLayout rules), LVS (11 of 11), corners, parasitics, electrical,
sdc, constrained, clocks, exceptions and goals. ``record`` wrote its 17 figures to ``runs/signoff.csv``,
which is committed from this run. ``make signoff`` ended with status 0 after 15,044 s, at 01:33, with
every own check passed and the hand-off views loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-09
     - signoff-10
   * - Setup, slow, func
     - +0.051 ns
     - +0.051 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.014 ns
     - +0.017 ns (func +0.016833, shift +0.016818; ``u_ingress.out_sync`` to a scan data pin in ``u_line_search``)
   * - Port skew ``clk``, slow, func
     - 0.364 ns
     - 0.359 ns (``u_hist.u_amp_update.next_6[8]``)
   * - Mean ``clk`` register arrival, slow and fast
     - 2.286 and 1.052 ns
     - 2.279 and 1.047 ns
   * - Transition, load, fanout
     - met (worst 0.877 ns, 51.0 fF, 8)
     - met (worst 0.877 ns, 51.0 fF, 8)
   * - Clock pin slew, typical
     - 38.0 ps
     - 38.0 ps
   * - Mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Placed cells, cell area
     - 88,255, 1,651,886 um²
     - 88,255, 1,651,886 um²
   * - Power, IR drop
     - 85.0 mW, 0.0505% (``VDD``)
     - 85.0 mW, 0.0505% (``VDD``), 0.0487% (``VSS``)
   * - Own grade, trunk below Metal4 away from pins, leaf nets on Metal4 or above
     - 6,190 um on 44 nets, 13
     - none, none (4,748 um of trunk below Metal4, all within 5 um of pins)
   * - Own trunk spacing, final and route step
     - 3 and 2 gaps (``layers-03``)
     - 0 and 0

Steps and passes
----------------

Route step (``5_2_route.odb``, passes 22:31 to 22:38):

.. code-block:: text

   Clock layers: pass 1, 13 leaf nets on the wrong layers, 13 to route again: clknet_macro_9 clknet_macro_1 ...
   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   Clock layers: pass 1, 20 trunk nets on the wrong layers, 20 to route again: clknet_6_34__leaf_u_fft.g_stage\[2\]... ...
   Clock layers: Metal1 to Metal3 blocked in 400 bands round 107 pin windows
   Clock layers: 20 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   Clock layers: trunk spacing fault clknet_6_28__leaf_u_fft.g_stage\[2\].u_butterfly.pipe_clk net5657 Metal4 gap 0.328 um, needs 0.420 um, at (1684.080, 1399.625)
   Clock layers: trunk spacing fault clknet_5_17_0_u_fft.g_stage\[2\].u_butterfly.pipe_clk _108531_ Metal4 gap 0.328 um, needs 0.420 um, at (1777.680, 809.945)
   Clock layers: 328 obstructions round trunk shapes near the gaps
   Clock layers: 2 spacing nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 with gaps left

ECO (from 22:46): the trim took 3 of the 12 delay buffers out of the register tree's root chain, 111
chained rebuffer cells were removed, 2,235 clock drivers and 12,462 clock sinks were kept as built, hold
repair found 291 endpoints and inserted 2 buffers, 8 diodes were inserted, and 3,670 nets were routed
again, 2,237 of them clock nets, as in ``signoff-09``. Then its passes (23:00 to 23:08):

.. code-block:: text

   Clock layers: pass 1, 13 leaf nets on the wrong layers, 13 to route again: clknet_leaf_101_u_ring_fit.gclk clknet_leaf_81_u_accum.gclk ...
   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   Clock layers: pass 1, 44 trunk nets on the wrong layers, 44 to route again: clknet_3_7_0_u_fft.g_stage\[2\]... clknet_5_14__leaf_clk_trunk_band_regs ...
   Clock layers: Metal1 to Metal3 blocked in 923 bands round 223 pin windows
   Clock layers: 44 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   Clock layers: trunk spacing fault clknet_4_3__leaf_ring_clk _033734_ Metal4 gap 0.328 um, needs 0.420 um, at (947.280, 432.365)
   Clock layers: 104 obstructions round trunk shapes near the gaps
   Clock layers: 1 spacing nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 with gaps left

Each pass was kept at its first try. The two ``g_stage[2]`` gaps were mended at the route step, and the
ordinary nets there are not routed again by the ECO, so after the ECO only the gap at the ring clock's
leaf buffer input came back.

Timing before and after the passes after the ECO. The ECO's database was copied as its passes began
(``6_1_fill.odb`` at 23:00) and judged by the command's ``parasitics`` and ``slack`` checks alone
(``signoff run --only parasitics,slack``, variant of its own, 3 threads); the figures after are the
release run's own:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack (ns)
     - before the passes
     - after (final)
   * - Setup, func, slow
     - +0.051059
     - +0.051059
   * - Hold, func, fast
     - +0.014381
     - +0.016833
   * - Hold, shift, fast
     - +0.014373
     - +0.016818
   * - Setup, func, typical and fast
     - +2.743306, +3.183355
     - +2.750353, +3.188033

Before the passes, the database has the same worst setup and hold as the final database of
``signoff-09`` (+0.051 and +0.014 ns), whose flow up to the ECO this run repeats.

Own checks
----------

.. code-block:: text

   own-checks: PASS chains
   own-checks: PASS scan-shift
   own-checks: PASS fourstate
   own-checks: PASS fourstate-walk
   own-checks: PASS grade
   own-checks: PASS grade-routed
   own-checks: PASS trunk-spacing
   own-checks: PASS trunk-spacing-routed
   own-checks: PASS power-sources
   own-checks: PASS clocks

The grade and spacing lines:

.. code-block:: text

   grade (final)        PASS trunk_layers 601 of 601 trunk nets with wires, 140816 um on Metal4 and Metal5, 4748 um below,
                             0 nets below Metal4 away from their pins, 20 nets without Metal4 or Metal5
                        PASS leaf_layers 1636 of 1636 leaf nets with wires, 0 on Metal4 or above
   grade (route step)   PASS trunk_layers 604 of 604 trunk nets with wires, 140134 um on Metal4 and Metal5, 4974 um below,
                             0 nets below Metal4 away from their pins, 20 nets without Metal4 or Metal5
                        PASS leaf_layers 1636 of 1636 leaf nets with wires, 0 on Metal4 or above
   trunk spacing (final)       Spacing: 601 nets checked, 0 faults
     damaged copy              Spacing: FAIL clknet_split_4 _000088_ Metal3 gap 0.100 um, needs 0.210 um, at (631.680, 1057.410)
   trunk spacing (route step)  Spacing: 604 nets checked, 0 faults

The four-state walk passed on both fill seeds beside the command's DRC: ``DONE`` after about 36,740
cycles, all 17 result registers known and the two seeds' results and signatures equal (simulation
1,872 and 1,863 s).

The clock measurement, which runs after the command on its extraction, passed (SRAM clocks 0.111 to
0.308 ns ahead of their read registers) and rejected its damaged copy.

Trunk nets without Metal4 or Metal5
-----------------------------------

The grade check lets a trunk net use Metal1 to Metal3 within 5 um of one of its pins, so a net whose pins
lie close together may have no Metal4 or Metal5 at all. On this run's final database 20 such nets pass
(``scripts/trunk_lower.tcl``; the same 20 nets with the same lengths as on ``signoff-09``'s):

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Net
     - Longest piece (um)
     - Pin box (um, half-perimeter)
     - Why below Metal4
   * - ``u_accum.gclk``, ``u_hist.gclk``, ``u_phase_stat.gclk``
     - 3.08 each
     - 9.03
     - a clock gate's output to the root buffer of its branch, which the tree step moves next to the gate
       (*Kiviuq-AMC clock tree*, Clock gates): two pins about 9 um apart, routed in Metal2 and Metal3
   * - ``u_cordic.gclk``, ``u_cordic.history_clk``, ``u_ring_fit.gclk``, ``u_spectral.gclk``,
       ``u_window.gclk``, ``u_tree.gclk``, ``u_line_search.gclk``
     - 1.88, 2.12, 1.88, 3.08, 3.08, 3.56, 5.96
     - 9.41, 9.03, 9.03, 9.41, 9.41, 10.64, 11.90
     - the same: gate to the root buffer beside it
   * - ``u_fft.g_stage[2].u_delay.gclk``, ``g_stage[4]``, ``g_stage[5]``, ``g_stage[6]`` delay gates,
       ``u_fft.g_stage[2].u_butterfly.pipe_clk``
     - 8.84, 2.84, 2.60, 2.60, 8.60
     - 12.14, 9.41, 9.03, 9.41, 16.59
     - the same: gate to the root buffer beside it
   * - ``delaynet_9_clk``, ``delaynet_10_clk``, ``delaynet_24_clk``, ``delaynet_25_clk``
     - 4.04, 3.36, 4.82, 5.53
     - 13.28, 16.20, 26.74, 25.84
     - links of the register tree's root delay chain, from one ``sg13g2_buf_16`` to the next, placed 13 to
       27 um apart; each piece lies within 5 um of one of the two buffers
   * - ``clknet_3_1_0_u_accum.gclk``
     - 9.80
     - 31.93
     - a tree level with its driver and two loads within 32 um; its 29.4 um of wire below Metal4 all lie
       within 5 um of one of the three pins

So the 5 um reach passes a whole net below Metal4 where its pins span up to about 32 um (the last two
rows): the rule, as the check reads it, does not ask for Metal4 on a net that short.

Hand-off views
--------------

``make handoff`` built every view from this run's database and the command's extraction and read them
back together: 31 of 31 items passed (``handoff_load: 0 failed``), and ``timing_func`` read setup
+0.051 ns from the netlist and SPEF. The copy with a truncated LEF failed to load (``FAIL lef_read
ODB-0292``).

.. code-block:: text

   func_slow_setup:  worst slack max 0.051   tns max 0.000   worst slack min 0.158
   func_fast_hold:   worst slack max 3.188   tns max 0.000   worst slack min 0.017
   shift_fast_hold:  worst slack max 15.340  tns max 0.000   worst slack min 0.017
