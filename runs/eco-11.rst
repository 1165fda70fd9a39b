eco-11: a second ECO round against the first round's extraction
=================================================================

Runs ``eco-09`` and ``signoff-14`` left setup at -0.023 ns on three endpoints that the ECO's own timing
had at +0.05 ns or more: the ECO times its repair with the extraction from before it, and then routes
every clock net and every net of a changed cell again. ``flow/eco_touchup.tcl`` is a second round after
the first one's route. It reads sign-off's extraction of the first round's result (``make
flow-eco1-extract``, the command's ``parasitics`` check on the variant ``base_eco1``), sizes cells
until every setup endpoint keeps 0.05 ns, legalizes with every unchanged cell fixed, and routes again
only the nets of the cells that it changed. All tries below start from the first round of ``eco-09``
(its database is ``signoff-14``'s byte for byte) in a clone of the working tree, with ``FLOW_CORES=8``.

.. code-block:: text

   ECO round 2: start
   worst slack max -0.02
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   ECO round 2: after the setup repair
   worst slack max 0.05

The round's timing at its start agrees with sign-off's (-0.023 ns), so the repair now works on the
figures that sign-off will read. What took the tries was routing the few changed nets without
disturbing the rest.

First try: other nets left as ordinary wires
--------------------------------------------

The router changed clock nets near its work although none was routed again on purpose: the trunk
pass after it found 76 trunk nets below Metal4, and the RC check found 144 clock nets and the two
spare tie nets cut in two for the extraction (the router also read back the tie nets' rewritten trees,
as in ``spares-01``). The stage stopped in the RC rewrite. The first round avoids this by routing every
clock net again, which is what moves its timing, so the second round holds the other nets instead.

The same try showed that a pin swap changes only a cell's pin nets, and neither round routed such a
net again when the cell kept its master and place. Both rounds now compare each cell's master, place
and pin nets (``flow/eco_state.tcl``).

Second and third tries: every other net held
--------------------------------------------

Every net but those routed again is held as fixed shapes with its wire patches, as in the clock layer
passes, and the detailed router uses the pin access stored in the database. The first session left 3
router violations between a routed net and a held one (a Metal2 short between ``net5553`` and
``u_fft.u_twiddle1.a_im[15]``, and a spacing fault at ``net2219``). The round then starts again from
the first round's database with the held nets of its violations among those routed again, up to three
tries. The second session left one Metal2 spacing fault between ``net5760`` and ``net2219``, both
routed again, on pins ``A1`` and ``A2`` of ``_216499_`` (``sg13g2_a221oi_1``), whose nets the setup
repair had swapped. The router could not part them with the stored pin access, and the stage stopped.

Fourth and fifth tries: sizing only, and the pin access worked out first
------------------------------------------------------------------------

Without pin swaps the repair resized 7 cells and needed 14 nets routed again. The router then stopped
with ``DRT-0206`` (``_025131_ 1 pin not visited``): with the pin access stored at the route step it
could not reach a pin of a resized cell at its new place, which is how run ``eco-08`` failed with held
nets. Working the pin access out first with ``pin_access``, while every net was still an ordinary one,
took 3 min 44 s and dropped every net's wire on writing back (the hold then found 0 nets with a wire
to hold), so that try was stopped. The script of these five tries, ``flow/eco_touchup.tcl``, is not kept
in the repository; the sections above describe its last form.

Sixth try: the same ECO again
-----------------------------

The second round that works is ``flow/eco.tcl`` itself, run again on the first round's result with
sign-off's extraction of it (commit ``d7fb63f``: stages ``flow-eco1``, ``flow-eco1-extract`` and
``flow-eco``). Like the first round it routes every clock net again, and it also routes again the two
spare tie nets that the first round's RC step had written as trees, so that the router never reads a
rewritten tree back. Its root chain trim takes nothing out (port skew 0.283 ns), and its repairs are
small:

.. code-block:: text

   ECO start
   worst slack max -0.02
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO: 2410 nets to route again, 2234 of them clock nets

The clock layer passes routed 11 leaf and 39 trunk nets again (the trunk pass in two tries), the RC step
rewrote the two tie nets once more, and the stage took 2,698 s with its final report and GDS. Sign-off
then ran the layout and timing checks on the result (``--only``, ``-j 6``):

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 347 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
                kiviuq_amc:slack:setup/func/slow_1p08V_125C: remove the row

The one failing item is the pending row itself, which the command wants removed because the setup
check now passes; commit ``d7fb63f`` removes it. From the command's timing reports of this run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, slow
     - +0.0133
     - +0.1798
   * - ``func``, fast
     - +3.2442
     - +0.0702
   * - ``shift``, slow
     - +10.3325
     - +0.2628
   * - ``shift``, fast
     - +15.1296
     - +0.0702

The second round had set every endpoint to +0.05 ns in its own timing; the routes after it took up to
0.037 ns of that, less than after the first round, which had resized 23 cells and added 245 hold
buffers where the second resized 4 and added 22.

The other 22 checks that ran passed, among them routing, antenna, parasitics, LVS (11 of 11), IR (85.371
mW), electrical, clocks, equiv and gatesim (22 of 22). ``goals`` failed only because it reads the bench's
figures and ``bench`` was not in this run's list; ``bench``, ``coverage``, ``mutants``, ``rtl``,
``faults``, ``drc``, ``frozen`` and ``record`` did not run.
The own checks that read the final database passed on it: floorplan, chains, spares, scan-shift,
fourstate, grade (594 of 594 trunk nets at the trunk rule, none below Metal4 away from its pins, no leaf
net on Metal4 or above), trunk-spacing (0 gaps on 594 nets) and power-sources. The four-state walk and
the clock measurement did not run on it.

This is a run on the working tree from a first round built earlier, not a whole run: release 2.0 needs
``make signoff`` from an empty build folder at commit ``d7fb63f`` or later.
