signoff-15: release 2.0 from an empty build folder, one setup endpoint missed
==============================================================================

``make signoff FLOW_CORES=8 CORES=6`` ran in a clean clone with an empty build folder and an empty
``HOME``. It started at commit ``3cc4ae2``. 25 minutes in, during the detailed placement, the clone was
moved to commit ``584d7cd``, and 4 h 30 min in, during the sign-off command's DRC, to ``ef10ed4``; each
commit changes only ``flow/handoff_model.tcl``, the hand-off views' script that ``make signoff`` runs
last (below). No earlier step reads that file, and stages are redone when their inputs' content changes,
so the flow and the command ran as at ``584d7cd``. The flow is that of ``signoff-14`` with the ECO in two
rounds (commit ``d7fb63f``).

Its databases through the routed one (``base/6_final.odb``) are ``signoff-14``'s byte for byte (the MD5
sums agree at global placement, detailed placement, the clock tree, global route and the final
database). Its first ECO round differs from that of ``signoff-14`` and ``eco-09``, because since commit
``d7fb63f`` the round also routes again the nets of cells whose pins the setup repair swapped; so the
second round started from a database that run ``eco-11`` had not seen.

Verdict
-------

Release 2.0 is **not signed off**: the command gives SIGNOFF FAIL on ``slack`` alone.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 423 s
           fail setup/func/slow_1p08V_125C: -0.006527 ns (at least 0), u_fft.u_twiddle1.cos_angle[1]$_DFF_P_/Q
                to u_fft.u_twiddle1.sin_digit_n[2][0]$_DFF_P_/D; 1 of 24878 endpoints miss, by 0.006527 ns in all
   PASS  drc          3 of 3 items passed, 9526 s
   SIGNOFF FAIL kiviuq_amc (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, record

The second ECO round had left that path's endpoint above its 0.05 ns margin (+0.057 ns was its worst
after the repair, in its own timing with sign-off's extraction of the first round); its routes of every
clock net and of the changed cells' nets then took up to 64 ps from it. Run ``eco-12`` gives the fix.

Every other check passes: DRC with no marker in 9,526 s, LVS 11 of 11, routing and antennas clean,
hold +0.074 ns (fast corner), port skew 0.261 ns, clock pin slew 39.0 ps, 85.37 mW with 0.059% static
drop (0.704 mV on ``VSS``), 91,473 placed cells, bench 15 of 15, gate-level simulation 22 of 22, rtl and
equiv, coverage 99.2% and 97.3%, mutants 27 of 30 and 15 of 20, and the fault of release 1.2's
threshold. ``record`` wrote the run's 17 figures to ``runs/signoff.csv``. Every own check of ``make
signoff`` that runs beside the command passes: floorplan, chains (8 x 1,530), scan-shift, spares (154
clusters, largest reach 176.71 um), fourstate, fourstate-walk (17 of 17 on both seeds), grade (594
trunk nets, none below Metal4 away from its pins, no leaf net on Metal4 or above), grade-routed,
trunk-spacing, trunk-spacing-routed (0 gaps), power-sources and unit (line search 32 of 36 with the 4
listed misses). The clock measurement with the command's extraction passed when run beside the command
on the same database and extraction, and rejects the damaged copy; so did the hand-off views (below).

Stage times
-----------

From ``build/flow/stage_times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 277
   * - Floorplan
     - 49
   * - Global placement
     - 179
   * - Spare clusters
     - 3
   * - Design repair and legalization
     - 1,689
   * - Setup repair
     - 93
   * - Scan stitching
     - 19
   * - Clock tree
     - 200
   * - Global route and repair
     - 666
   * - Detailed route with its passes
     - 2,928
   * - Final report and fill
     - 387
   * - GDS
     - 31
   * - Sign-off extraction for the first ECO round
     - 384
   * - First ECO round with its passes, final report and GDS
     - 2,665
   * - Sign-off extraction of the first round's result
     - 309
   * - Second ECO round with its passes, final report and GDS
     - 3,004

The flow took 12,883 s (3 h 35 min): 6,521 s to the GDS, as in ``signoff-14`` but for the load beside it,
and 6,362 s for the two ECO rounds with their extractions. The command's verdict came 22,486 s (6 h 15 min) after the start,
its DRC taking 9,526 s. ``make signoff`` then ran the clock measurement and the hand-off views; these
two steps were still running when the run was stopped at the end of the working time, so ``make signoff``'s own
end and exit status were not seen. Both steps had been run on this database and extraction beforehand
with the same scripts, and passed.

Beside the run
--------------

For its first 35 minutes, light work ran beside it on eco-11's database: the hand-off views (one or two
single-thread sessions), the clock measurement (two threads) and single-thread probes of the views' SDF.
From 3 h 45 min to about 5 h 10 min, while the command ran, the second ECO round of ``eco-12`` (8
threads), its sign-off checks (4 threads) and own checks (2 threads), the hand-off views and the clock
measurement on this run's database (one or two threads) and the SDF probes ran beside it, so the load
was up to about 17 on the 15 cores then. The command's times in that span, DRC's among them, are longer
than the run alone would take.

The machine's memory in use, sampled every 20 s, peaked at 37.1 GB, 269 minutes in, with that work
beside the command, so the figure bounds the run's own use from above.

The hand-off views' SDF
-----------------------

``signoff-14`` stopped in its first timing view: the view's SDF gave a multiplexer select arc
(``_232600_``) 0.2548 ns where the derated timing had 0.3137 ns. ``write_sdf`` writes a multiplexer's
select arcs in the order of the kit's Liberty, the arc without a condition between the two conditional
ones, and on reading, an IOPATH without a condition annotates every arc between its two pins, so the
first conditional arc took the unconditional delay. Commit ``584d7cd`` writes the conditional entries
of each block after the unconditional ones (139,481 of them). With it, the views of eco-11's database
were written, the func view at the slow corner reading setup +0.0133 ns derated and +0.0148 ns from the
SDF.

Two probes on eco-11's database looked at the 1.5 ps left. The twiddle path that is worst in the
derated timing (``u_fft.u_twiddle1.cos_angle[1]`` to ``sin_digit_n[2][0]``) read 5.7 ps better from the
SDF, on one ``sg13g2_xnor2_1`` arc, ``_216210_`` A rising to Y rising: 0.2383 ns derated, 0.2326 ns from
the SDF. The kit's Liberty gives the cell a non-unate A to Y arc without a condition beside the two
conditional ones, and the timer computes that arc for each input edge with its own slew, while an SDF
IOPATH carries one delay for each output edge. The worst slack from every input and to every output
(175 at each corner) agreed within 2 ps but ``ring_in_valid``'s setup at the slow corner, 23.8 ps low.

On this run's database the twiddle path is the worst one at -0.0065 ns, and the view's check stopped
(-0.0065 ns derated, -0.0008 ns from the SDF). Commit ``ef10ed4`` annotates every non-unate arc without a
condition (107,364 arcs) from the timer's own delays with the derates after the SDF is read. The four
views of this database were then written and loaded (31 of 31, the truncated LEF rejected), each
view's check reading the same figures both ways:

.. code-block:: text

   handoff: 107364 arcs of non-unate cell paths without a condition annotated from the timer
   handoff: setup_wns -0.0065 ns derated, -0.0065 ns from the SDF
   handoff: hold_wns 0.1787 ns derated, 0.1787 ns from the SDF

and a probe of the worst slack from every input and to every output found no difference at either
corner. The clone was moved to ``ef10ed4`` during the command's DRC, so the hand-off of ``make signoff``
ran with it too.

.. figure:: signoff-15.png

   Final database of release 2.0 (run ``signoff-15``), cells coloured by top-level unit, spare clusters in
   red, clock trunk in black.
