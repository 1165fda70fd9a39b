signoff-14: release 2.0 from an empty build folder, through to the hand-off
==========================================================================

``make signoff FLOW_CORES=8 CORES=6`` ran in a clean clone at commit ``1caba5d`` with an empty build
folder and an empty ``HOME``. This is the first run of release 2.0 that went from synthesis through the
ECO, the sign-off command, the own checks and ``make handoff`` in one command. The flow is that of
``signoff-13`` with the RC rewrite of the cut tie nets (commit ``5dea8cb``), the clock cells held after
the ECO's electrical repair (``dbe6e81``) and the wire loads on the ECO's new nets (``1caba5d``).

Its routed database is ``signoff-13``'s byte for byte, and its ECO database is that of run ``eco-09``
byte for byte (the MD5 sums of ``6_final.odb`` agree), so the flow repeats exactly at this thread count.

Verdict
-------

Release 2.0 is **not signed off**: the command gives SIGNOFF FAIL on ``slack`` alone, setup -0.023 ns
at the slow corner, the figure of run ``eco-09``:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 383 s
           fail setup/func/slow_1p08V_125C: -0.023048 ns (at least 0), u_spectral.word[2]$_DFFE_PP_/Q
                to u_spectral.half_first[4]$_DFFE_PP_/D; 3 of 24878 endpoints miss, by 0.06227 ns in all
   PASS  drc          3 of 3 items passed, 8682 s
   SIGNOFF OPEN kiviuq_amc (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

DRC ran on a release 2.0 database for the first time and found no violation in 8,682 s (the kit's deck;
the two SRAMs are black boxes and density is not checked, as the command notes). Every other check of
the command passes, with the figures of ``eco-09`` (hold +0.046 ns, LVS 11 of 11, 85.357 mW, bench 15 of
15, mutants and faults). ``frozen`` does not apply to a new base, and ``record`` wrote the run's 17
figures to ``runs/signoff.csv``. Every own check of ``make signoff`` passes: floorplan, chains,
scan-shift, spares, fourstate, fourstate-walk, grade, grade-routed, trunk-spacing, trunk-spacing-routed,
power-sources, unit, and the clock measurement with the command's extraction.

``make handoff`` stopped in its first timing view, as on ``eco-09``'s database:

.. code-block:: text

   handoff: setup_wns -0.0230 ns derated, -0.0163 ns from the SDF
   Error: handoff_model.tcl, 153 handoff: the derated SDF changes setup_wns by 0.0067 ns
   make signoff exit 2 after 18890 s

The record of ``eco-09`` traces the difference to one multiplexer select arc with conditional delays
that the SDF does not carry back.

The setup miss is the one that ``eco-09`` traced to the routes that the ECO makes after its repair.
Commit ``d7fb63f`` runs the ECO in two rounds, which met setup (+0.013 ns) and hold (+0.070 ns) on this
very first round in run ``eco-11``, so the next ``make signoff`` from an empty build folder is the
release run.

Stage times
-----------

From ``build/flow/stage_times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 260
   * - Floorplan
     - 50
   * - Global placement
     - 243
   * - Spare clusters
     - 5
   * - Design repair and legalization
     - 1,693
   * - Setup repair
     - 89
   * - Scan stitching
     - 15
   * - Clock tree
     - 175
   * - Global route and repair
     - 679
   * - Detailed route with its passes
     - 3,173
   * - Final report and fill
     - 361
   * - GDS
     - 33
   * - Sign-off extraction for the ECO
     - 388
   * - ECO with its passes, final report and GDS
     - 2,582

The whole command took 18,890 s (5 h 15 min): 6,776 s to the GDS, 388 s for the extraction, 2,582 s
for the ECO, about 2 h 27 min for the sign-off command with the own checks beside it (its DRC alone
8,682 s), then the clock measurement and the hand-off until it stopped.

The machine's memory in use, sampled every 20 s, peaked at 41.7 GB, 177 minutes in. Runs ``eco-09`` to
``eco-11``, their sign-off runs and the CI rehearsal ``ci-26`` ran beside this one, so the figure only
bounds this run's own use from above; ``signoff-12`` measured 25.8 GB for one configuration with the
own checks.

.. figure:: signoff-14.png

   Final database of ``signoff-14`` (the same as ``eco-09``'s), cells coloured by top-level unit, spare
   clusters in red, clock trunk in black.
