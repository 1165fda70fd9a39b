layers-04: the trunk nets that the clock layer passes left below Metal4 in signoff-17, and the ladder
=====================================================================================================

In run ``signoff-17`` the own grade check failed on both databases, each time on one trunk net with
wire below Metal4 away from its pins:

.. code-block:: text

   final database (the ECO's second round)
   FAIL trunk_layers 586 of 586 trunk nets with wires, 135124 um on Metal4 and Metal5, 4714 um below,
        1 nets below Metal4 away from their pins (clknet_4_6_0_u_accum.gclk), 18 nets without Metal4 or Metal5
   route step's database
   FAIL trunk_layers 588 of 588 trunk nets with wires, 134658 um on Metal4 and Metal5, 4888 um below,
        1 nets below Metal4 away from their pins (clknet_5_5_0_clk_trunk_band_regs), 18 nets without Metal4 or Metal5

This run reads the clock layer passes' logs of ``signoff-17``, finds why each net was left, and judges
a change to the passes on copies of ``signoff-17``'s databases (the route step's ``5_2_route.odb`` and
the second ECO round's ``6_1_fill.odb``, each as the passes left it) and of the first ECO round's
database of the stopped run ``signoff-18``. Each try ran in a working folder of its own with 3 or 4 threads. The tries ``e1`` to ``e4`` ran
a scratch copy of ``flow/clock_layers.tcl`` of commit ``78ffcc4`` with three settings added (the pin
window, further nets to route again, a global route first); ``t1`` and ``t2`` ran the committed pass of
commit ``46dc6b6`` unchanged, from its first pass.

What the passes did in signoff-17
---------------------------------

The trunk pass routes every trunk net that has wire below Metal4 more than 5 um from its pins again,
with Metal1 to Metal3 blocked outside windows of 3 um round the pins and every other net held. A pass
is kept whole or not at all; the nets of a pass that is not kept are left out of the next, and once
only those remain they were tried again by themselves, up to five passes. The route step's trunk pass
(``clock_layers_trunk.log``):

.. code-block:: text

   pass 1: 16 nets, 2 router violations, 2 spacing faults, not kept
     spacing fault clknet_5_5_0_clk_trunk_band_regs _023644_ Metal4 gap 0.000 um, needs 0.420 um, at (846.720, 287.280)
     spacing fault clknet_5_5_0_clk_trunk_band_regs ph_rd_data\[16\] Metal4 gap 0.180 um, needs 0.420 um, at (847.010, 287.280)
   pass 2: 15 nets, 0 faults, kept; 1 still on the wrong layers: clknet_5_5_0_clk_trunk_band_regs
   pass 3 to 5: that net alone, the same 5 router violations each time, not kept
     Short  obstruction / clknet_5_5_0_clk_trunk_band_regs  (845.615, 286.755) - (846.300, 286.960) Metal3
     Short  clknet_5_8_0_u_cordic.gclk / clknet_5_5_0_clk_trunk_band_regs  (835.00, 319.42) - (835.40, 319.82) Metal4
     Short  clknet_5_5_0_clk_trunk_band_regs / clk_trunk_spine  (834.04, 319.42) - (834.44, 319.82) Metal4

The net's wire below Metal4 away from its pins, as left: a Metal3 jog from (833.18, 319.52) to (835.30,
321.40) um, about 10 um below the pin of ``clkbuf_leaf_163_clk_trunk_band_regs``, where the vertical
Metal4 wires of ``clk_trunk_spine`` (x = 834.24 um) and ``clknet_5_8_0_u_cordic.gclk`` (x = 835.20 um)
stand between its two Metal4 runs; and a Metal3 run of 13.6 um between the pins of
``clkbuf_leaf_159`` and ``clkbuf_leaf_160``. With the two neighbours held, the only way across them was
below Metal4.

The second ECO round's trunk pass (``base_eco/clock_layers_trunk.log``): 35 nets in pass 1, not kept
for a router violation, with ``clknet_4_6_0_u_accum.gclk`` left out of the next; 34 in pass 2, kept,
leaving ``delaynet_12_clk`` and ``clknet_4_6_0_u_accum.gclk`` on the wrong layers; ``delaynet_12_clk``
alone in pass 3, kept; then ``clknet_4_6_0_u_accum.gclk`` alone in passes 4 and 5, each with the same
fault:

.. code-block:: text

   Metal Spacing  clknet_4_6_0_u_accum.gclk / inst u_accum.u_spec_power.u_macro  (159.16, 1259.63) - (159.56, 1259.80) Metal4

That net's driver and two of its loads lie below the SRAM ``u_accum.u_spec_power.u_macro`` (x 110.40 to
813.23 um, y 1122.66 to 1259.63 um) and four loads above it. The ECO's global route took it round the
SRAM's west end, about 880 um of wire, and two Metal3 runs of 5.5 and 12.7 um lay above the SRAM's top
edge, far from its pins (from (176.54, 1264.94) and (253.34, 1262.84) um). Coming down to Metal4 at the SRAM's top edge, the router kept only
0.17 um from the SRAM's Metal4 shapes, where the trunk rule asks 0.42 um. The first ECO round's trunk
pass had left the same net and ``clknet_5_7_0_clk_trunk_band_regs`` (a spacing fault of 0.328 um to an
ordinary net) in the same way; the second round routed both again.

In both cases the pass repeated the same input, so the router repeated the same result.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 6 22 44 28

   * - Try
     - Database
     - Setting
     - Result
   * - e1
     - route step
     - windows of 4.5 um; ``clk_trunk_spine`` and ``clknet_5_8_0_u_cordic.gclk`` routed again with it
     - 3 nets routed, 0 router, antenna or spacing faults, 0 on the wrong layers; 2 min 38 s
   * - e2
     - ECO round 2
     - windows of 4.5 um
     - the same Metal4 spacing fault to the SRAM; not kept; 3 min 31 s
   * - e3
     - ECO round 2
     - a new global route of the net alone (held nets as blockages, Metal1 to Metal3 blocked)
     - 0 faults, 0 on the wrong layers; 2 min 42 s
   * - e4
     - route step
     - a new global route of the net alone
     - 5 router violations and 2 spacing faults, as in signoff-17; not kept; 8 min 9 s

So no single change mends both: the route step's net needs its neighbours routed again, and the ECO's
net a new global route. The pass of commit ``46dc6b6`` takes both as steps of a ladder. Once only nets
of passes that were not kept remain, it tries the first of them alone with its next step, one step a
pass: (1) pin windows of 4.5 um, inside the grade check's reach of 5 um, with the trunk nets whose wire
lies within 2 um of the net's wire below Metal4 routed again with it; (2) a new global route of the net;
(3) both. A leaf net gets one try alone. A pass of the kind may run up to twelve times, and a net that
has used its ladder stays as it is, for the grade check to report.

.. code-block:: text

   t1, route step's database
   pass 1, 1 trunk nets on the wrong layers, 1 to route again: clknet_5_5_0_clk_trunk_band_regs
   1 trunk nets routed again, 0 open, 5 router violations, 0 antenna violations, 2 spacing faults
   clknet_5_5_0_clk_trunk_band_regs tried again alone, step 1
   pin windows of 4.5 um, and 2 trunk nets near its wire below Metal4 routed again with it: clknet_5_8_0_u_cordic.gclk clk_trunk_spine
   3 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   7 min 16 s in all

   t2, ECO round 2's database
   pass 1, 1 trunk nets on the wrong layers, 1 to route again: clknet_4_6_0_u_accum.gclk
   1 trunk nets routed again, 0 open, 1 router violations, 0 antenna violations, 0 spacing faults
   clknet_4_6_0_u_accum.gclk tried again alone, step 1
   pin windows of 4.5 um, and 1 trunk nets near its wire below Metal4 routed again with it: clknet_4_7_0_u_accum.gclk
   2 trunk nets routed again, 0 open, 1 router violations, 0 antenna violations, 0 spacing faults
   clknet_4_6_0_u_accum.gclk tried again alone, step 2
   1 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   7 min 50 s in all

The own grade check (``scripts/grade_check.tcl`` of commit ``46dc6b6``, 2 threads) on the two results:

.. code-block:: text

   t1  PASS trunk_layers 588 of 588 trunk nets with wires, 134668 um on Metal4 and Metal5, 4874 um below,
            0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
       PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
       grade_check: 0 failed
   t2  PASS trunk_layers 586 of 586 trunk nets with wires, 135365 um on Metal4 and Metal5, 4687 um below,
            0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
       PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
       grade_check: 0 failed

In ``t2`` the net's wire below Metal4 lies only at its pins, but its new global route goes round the
SRAM's west end further out (x = 63.16 um), about 1,090 um of wire against 880 um (segment lengths
summed from the wire walk). The pass runs after the ECO's timing repair, so that wire's delay is seen
only by sign-off. These tries judge the passes alone: no extraction, timing, DRC or sign-off ran on the
copies. Run ``signoff-19`` lays the change out from the route step on.

The first ECO round of signoff-18
---------------------------------

Run ``signoff-18`` (``make signoff`` at commit ``46dc6b6`` in ``signoff-17``'s build folder) took the
ladder through the route step, where it mended ``clknet_5_5_0_clk_trunk_band_regs`` at step 1 as in
``t1``, and then was stopped in the first ECO round's trunk pass, with 48 GB of the machine's 48 GB in
use. Each pass had started the next from inside its own session and waited for it, so the seven
sessions of that pass held about 7 GB each. The round's database had two nets left: ``clknet_4_6_0_u_accum.gclk``
(a router violation) and ``clknet_5_7_0_clk_trunk_band_regs``, whose every step met the same gap:

.. code-block:: text

   spacing fault clknet_5_7_0_clk_trunk_band_regs _010681_ Metal4 gap 0.328 um, needs 0.420 um, at (832.080, 534.425)

That is the tapered via stack of run ``layers-03`` facing an ordinary Metal4 wire, which the spacing
pass that follows mends by routing the ordinary net again. Commit ``9e087f3`` therefore leaves a trunk
net's gap to an ordinary signal net to the spacing pass, and make now starts each pass in a loop, one
session at a time. On a copy of that round's database (``t3``, 4 threads, the loop of commit ``9e087f3``
from its first pass):

.. code-block:: text

   trunk pass 1: 2 nets, 1 router violation, not kept; the gap left to the spacing pass
   trunk pass 2: clknet_5_7_0_clk_trunk_band_regs, 0 faults, kept
   trunk pass 3: clknet_4_6_0_u_accum.gclk, step 1, 1 router violation, not kept
   trunk pass 4: clknet_4_6_0_u_accum.gclk, step 2, 0 faults, kept; 0 still on the wrong layers
   spacing pass 1: _010681_ routed again round 383 obstructions, 0 faults, 0 with gaps left

The own grade check of commit ``9e087f3`` on ``t3`` after both passes:

.. code-block:: text

   PASS trunk_layers 587 of 587 trunk nets with wires, 135346 um on Metal4 and Metal5, 4735 um below,
        0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
   PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
   grade_check: 0 failed
