eco-09 and eco-10: the ECO's new nets with a wire load, and a wider setup margin
===============================================================================

Run ``spares-01`` left setup at -0.726 ns behind ``fanout13502``, a ``sg13g2_buf_1`` that the ECO's
electrical repair had inserted and that its setup repair timed without parasitics. Commit ``1caba5d``
gives every net that the ECO creates a wire capacitance before the setup repair: its cells'
half-perimeter times 1.5 at 0.173 fF/um, the kit platform's signal wire figure. ``fanout13502``'s net
was routed at 730.7 um against a half-perimeter of 704.4 um, and the six new nets of ``spares-01`` at
1.00 to 1.44 times theirs.

Both runs start from the routed database of ``signoff-13`` (in the working tree's build folder, whose
database is that run's byte for byte) and its sign-off extraction, with ``FLOW_CORES=8``, the thread
count of the whole runs. Sign-off then ran with every check but ``drc``, ``frozen`` and ``record``
(``--only``, ``-j 6``).

eco-09: wire loads on the new nets
----------------------------------

.. code-block:: text

   ECO: 6 new nets given a wire load, the largest 182.8 fF
   ECO: new net net13502, 9 pins, driven by fanout13502 (sg13g2_buf_16)
   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 245 hold buffers.
   ECO: 3413 nets to route again, 2234 of them clock nets

The setup repair now sized ``fanout13502`` to ``sg13g2_buf_16`` and ended at +0.059 ns in its own
timing; the other five new buffers stayed at drive 1 off the critical paths. The clock layer passes
routed 11 leaf, 40 trunk and 1 spacing net again, the antenna repair added 4 diodes, and the RC check
rewrote the same two spare tie nets as in ``spares-01``. The ECO stage took 2,960 s with its final
report and GDS.

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 426 s
           fail setup/func/slow_1p08V_125C: -0.023048 ns (at least 0), u_spectral.word[2]$_DFFE_PP_/Q
                to u_spectral.half_first[4]$_DFFE_PP_/D; 3 of 24878 endpoints miss, by 0.06227 ns in all
   SIGNOFF PARTIAL kiviuq_amc (not signed off): 28 passed; open: slack; not applicable: rebuilt, levels;
                not run: frozen, drc, record

The fanout path is gone, and 28 checks pass as in ``spares-01`` (LVS 11 of 11, IR at 85.357 mW, hold
+0.046 ns). Three endpoints miss: ``u_spectral.half_first[4]`` and ``[6]`` at -0.023 ns and
``u_tree.decoded_below_mask[9]`` at -0.016 ns, the last now from ``u_tree.u_table.rdata[6]`` through
four wire buffers. ``spares-01`` read the ``half_first`` pair at the same -0.023 ns.

Timed with the extraction from before the ECO, the ECO's netlist reads ``word[2]`` to ``half_first[4]``
at +0.018 ns, and the ECO's own repair reported every endpoint at +0.059 ns or more. Sign-off reads
0.065 ns more data arrival on the same path: the wire buffer ``wire249``, which the ECO sized from drive 2
to 4, drives 59.9 fF on its new route against 54.8 fF before, and the launch clock arrives 0.018 ns later
after the ECO has routed every clock net again. The ECO cannot see either, because both come from the
routes that it makes after its repair.

Every own check of ``make signoff`` passed on this database: floorplan, chains, scan-shift, spares,
fourstate, fourstate-walk, grade, grade-routed, trunk-spacing, trunk-spacing-routed, power-sources, unit,
and the clock measurement with this run's extraction. ``make handoff`` stopped in its first timing
view:

.. code-block:: text

   handoff: setup_wns -0.0230 ns derated, -0.0163 ns from the SDF
   Error: handoff_model.tcl, 153 handoff: the derated SDF changes setup_wns by 0.0067 ns

The two timings differ in one arc: the select input of ``_232600_`` (``sg13g2_mux2_2``) to its output,
0.3137 ns derated and 0.2548 ns read back from the SDF. The SDF carries one delay for each output edge
of that non-unate arc, and the path here uses the other input edge. The view's check therefore holds
only while the worst path has no such arc; this is listed in the README as a weakness of the view's
method.

eco-10: a wider margin
----------------------

The next try raised the setup repair's margin from 0.05 to 0.12 ns and let the hold repair keep 0.05
ns of setup. The setup repair then stopped short:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: after the setup repair
   worst slack max 0.01

Sizing alone could not bring ``decoded_below_mask[9]`` past +0.011 ns against the estimated 182.8 fF,
so a margin wide enough to cover the routes after the repair cannot be reached in one round. The run
was stopped in its router, and the margin went back to 0.05 ns.

What follows
------------

The routes that the ECO makes after its repair are what it cannot time. A second round after the first
one's route (run ``eco-11``) reads sign-off's extraction of that result, sizes cells and swaps pins only,
and routes again only the nets of the cells that it changes, so that the clock nets keep their wires.
The same run found that the first round did not route again the nets of a cell whose pins the setup
repair swapped when the cell kept its master and place, 8 of the 9 such cells of ``eco-09``. All 16 nets
on their swapped pins have new wires in ``eco-09`` all the same (their points compared with the route
step's), so this run is not affected, but nothing in the script made sure of it. Both rounds now route
again the nets of a cell whose master, place or pin nets changed.
