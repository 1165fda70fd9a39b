spares-01: release 2.0 with spare clusters, synthesis to sign-off in the working tree
===================================================================================

Release 2.0 carries the fold threshold in its RTL, pins the outline to release 1.3's and adds 154 spare
clusters after global placement (*Kiviuq-AMC specification*, section Spare cells). We ran the flow in
the working tree with ``FLOW_CORES=8`` while the scripts were written, to see what the spares disturb
before a whole run, and it went about 35 minutes ahead of the clean run ``signoff-13`` at the same thread
count. The two are byte for byte the same through the clock tree, and their routes have the same wire
length and via counts.

Before the flow
---------------

The plan was first tried on a copy of release 1.2's final database with the clusters added by
``flow/spares.tcl``. The command's ``structure`` and ``equiv`` checks passed on it (7 of 7 and 6 of 6
items), and so did ``constrained`` (19 of 19, 463 s), which leaves the spare flops' tied clock pins
out. The CI constraint check runs ``check_setup`` itself, which lists them:

.. code-block:: text

   setup: Warning: There are 154 unclocked register/latch pins. spare_c000_flop_0/CLK ...

That check now accepts exactly the planned spare flops' clock pins, each once, and nothing else, and
every CI flow check passed on release 2.0's global placement with spares. The first insertion named
each tie's net after the tie, which broke the netlist that sign-off writes (``Cannot add cell
spare_c000_tiehigh_0 because a signal with the same name was already created``), so the nets are named
``spare_cNNN_low_N`` and ``spare_cNNN_high_0``.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - spares-01
   * - Starting utilization (floorplan)
     - 52.14% against 52%, die and core pinned
   * - Spare clusters
     - 154 (10 in each channel row, 134 on the grid), 2,618 cells, 616 ties
   * - Instances after design repair
     - 88,685 (76,776 before)
   * - Setup after placement repair
     - -1.06 ns before, +0.01 ns after, TNS 0
   * - Scan chains
     - 8 x 1,530 flops, 154 spare flops left out, chain check 36,917 passed
   * - Setup / hold after the tree step
     - -0.05 / +0.03 ns, TNS -0.08 ns, 914 hold buffers
   * - Global route
     - no overflow, Metal2 54.2%, Metal3 57.2%
   * - Setup / hold after its repair
     - 0.000 / margin met, 80 buffers and 160 hold buffers added
   * - Utilization at global route
     - 65.04% with the spares, 64.13% without (32,412 um², 1.92% of the cell area)
   * - Spare check on the stitched placement
     - 7 of 7, reach 176.71 um against 280 um (median 70.03 um)

Release 1.2 ended its tree step at -0.01 ns and left setup misses after its global-route repair, so the
new synthesis and the spares cost nothing that the flow does not win back. Legalization moved spare
cells up to 32 um from their cluster's point, and no spare moved after it.

Detailed route and extraction
-----------------------------

The detailed route ended with no violation and no antenna. Its passes routed 17 leaf, 24 trunk and 4
spacing nets again, each pass kept at its first try. Sign-off's extraction then failed on two spare tie
nets, as it did in ``signoff-13``:

.. code-block:: text

   fail slow_1p08V_125C: 2 of 89182 loaded nets have no or partial parasitics (unrouted or open?):
        spare_c023_low_0, spare_c132_low_0

The router writes each segment and via of a net as a path of its own and leaves the extraction to join
them where their ends meet. In ``spare_c023_low_0`` the join that failed is a Metal2 via landing between
two Metal2 segments; in ``spare_c132_low_0`` a Metal3 segment lies on a Metal2 one between the same two
points. The SPEF showed each net as two RC trees, the tie with one or two loads and the other loads on
their own. Routing ``spare_c132_low_0`` again with every other net held gave a segment ending inside
another one, which the extraction could not follow either, and a Metal3 obstruction round it did the
same. ``flow/rc_opens.tcl`` now extracts a database as sign-off does and lists such nets, and
``flow/rc_rewrite.py`` writes their shapes again as one tree with explicit junctions. On the routed
database no net was cut after it, with every shape kept.

The first ECO on that rewritten database stopped in its electrical repair, which refused to buffer the
scan enable net in front of clock gates and registers that the ECO holds with ``dont_touch``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_fft.g_stage\[2\].u_delay.u_gate.u_gate/SCE'
                      is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net11449

The clock cells are now held only after that repair, which must leave the tree's drivers and clock
nets as they were (the ECO stops otherwise). The second ECO ran through, but its router read the
rewritten trees back without the branches that leave a straight run in the middle, so both tie nets
came out open (``spare_c132_mux2_0/A0`` had no wire at all). The rewrite therefore goes only where no
router runs after it: the ECO's extraction reads a rewritten copy of the routed database, and the ECO's
own database is rewritten after its last router pass. The third ECO started from ``signoff-13``'s routed
database, which has the same route with the router's own wires.

ECO and sign-off
----------------

The ECO started at -0.52 ns of setup and -0.04 ns of hold on sign-off's extraction (worst in the first
twiddle multiplier, ``u_fft.u_twiddle1.cos_digit[6][0]``). Its electrical repair added 6 buffers for 3
fanout misses, its setup repair upsized 20 cells and reported every endpoint met, and its hold repair
added 245 buffers. It routed 3,411 nets again, 2,234 of them clock nets, and the passes after it routed
12 leaf and 39 trunk nets again. The two tie nets came out cut again and the rewrite mended both.

The sign-off command then ran on the ECO's database with every check but ``drc``, ``frozen`` and
``record`` (``--only``, ``-j 8``, 24 minutes). It passed 28 checks and failed ``slack``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 338 s
           fail setup/func/slow_1p08V_125C: -0.72573 ns (at least 0), u_tree.u_table.rdata[3]$_DFFE_PP_/Q
                to u_tree.decoded_below_mask[9]$_DFF_PN0_/D; 5 of 24878 endpoints miss, by 1.098 ns in all
   SIGNOFF FAIL kiviuq_amc (not signed off): 28 passed; failed: slack; not applicable: rebuilt, levels;
                not run: frozen, drc, record

The path runs through ``fanout13502``, a ``sg13g2_buf_1`` that the ECO's electrical repair inserted for
a fanout miss. It drives 8 loads and 143.6 fF at a slew of 0.907 ns and takes 0.768 ns, and the path
ends on four wire buffers. The ECO's setup repair timed that new net without parasitics (EST-0027,
wire load models), so it saw no reason to size the buffer, and the routed net is far longer than it
assumed. The next step is to give the ECO's new nets estimated parasitics before its setup repair, or a
stronger fanout buffer, and to judge the result with a second extraction.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off, ECO's database)
     - spares-01
     - release 1.3 (signoff-12)
   * - Setup, slow corner
     - -0.726 ns, 5 endpoints, TNS -1.098 ns
     - +0.051 ns
   * - Hold, fast corner
     - +0.044 ns
     - +0.017 ns
   * - Port skew at port registers, ``clk``
     - 0.261 ns
     - 0.359 ns
   * - Worst data transition and load
     - 0.912 ns, 52.4 fF
     - 0.877 ns, 51.0 fF
   * - Clock pin slew at typical
     - 35.9 ps
     - 38.0 ps
   * - Static IR drop
     - 0.059% at 85.4 mW
     - 0.051% at 85.0 mW
   * - Cell area, die area goal
     - 1,687,826 um² (65.15% with the macros), die 3,639,275 um² (goal met)
     - 1,651,873 um²
   * - Routing, antennas, LVS, parasitics
     - pass, LVS 11 of 11
     - pass
   * - equiv, rtl, gatesim, bench, coverage, mutants, faults
     - pass (bench 15 of 15, gatesim 22 of 22)
     - pass

Not run on this database: DRC (about two hours) and ``frozen`` (release 2.0 is a new base and has no
start database). ``make handoff`` stopped in its first timing view, whose own check compares the
derated timing with the SDF it writes and stops on a setup TNS of -1.098 against -1.052 ns, so no
hand-off view of release 2.0 exists yet.

The own checks on the ECO's database passed: floorplan (575 items, pinned outline, 154 spare flops
counted), chains, scan shift with its damaged copies rejected, four-state, the clock measurement with
the sign-off extraction, and the spare check (7 of 7, every spare where legalization put it, reach
176.71 um with a median of 70.00 um). Run beside the walk, the grade check passed on the ECO's and
the route step's databases (594 trunk nets at double width, none below Metal4 away from its pins, 19
without Metal4 or Metal5; no leaf net on Metal4 or above), the trunk spacing check found no gap on 594
and 595 nets, the feed points are those committed, and the unit benches passed, with 32 of 36
``--high`` cases found and the 4 listed.

The four-state walk on the unloaded tree table knew all 17 results, the same on both fill seeds (3,162
and 3,324 s of simulation beside the other runs). Every own check of ``make signoff`` therefore passes
on this database. They ran here by hand, after a sign-off run without DRC, so this is not the whole
run that release 2.0 needs.
