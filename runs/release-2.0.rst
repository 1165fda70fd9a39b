Release 2.0
===========

Release 2.0 of ``kiviuq_amc`` is a new base. It carries 154 clusters of spare cells, so that a fault found
after tape-out can be fixed in the metal and via layers alone, and the line search's fold threshold of
release 1.3 in its RTL, model, tests and bench. Its spectral estimator and line search follow
``FFT_POINTS`` at 128 points, and its static timing follows the flops' clear pins. It keeps release 1.3's outline, pins, pin order, macro
places and power grid; its synthesis, placement, clock tree, routing and timing ECO are new.

Release 2.0 is **signed off in full** in run ``signoff-19`` (commit ``9e087f3``): the sign-off
command gives SIGNOFF PASS and every own check of ``make signoff`` passes. The run kept the stages up to
global routing from ``signoff-17`` (commit ``d3015d1``), whose inputs were the same, and ran the route
step again. Its result equalled that of the stopped run ``signoff-18``, so the final report, the GDS and
the first extraction were kept from that run, and both ECO rounds, the command, the own checks, the clock
measurement and the hand-off views ran in ``signoff-19``.
Release 1.3 (commit ``f8adc97``, run ``signoff-12``) is the release before it.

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

Every own check of ``make signoff`` passes on its databases: floorplan, chains, scan-shift, spares,
fourstate, fourstate-walk, grade and grade-routed (no trunk net below Metal4 away from its pins, no leaf
net on Metal4 or above), trunk-spacing and trunk-spacing-routed (0 gaps on 587 and 588 trunk nets),
power-sources and unit, and after the command the clock measurement on its extraction. The hand-off views of
its database build and load (31 of 31), and the truncated LEF is rejected.
The record of ``signoff-19`` gives the detail.

What changed since 1.3
----------------------

- The line search folds from a -3 dB width of 128 bins in the RTL, the model, the unit tests and the
  bench, which holds the two cases at Rs = 136 bins; the fault that puts release 1.2's threshold back is
  caught by ``test=rates`` (the command's ``faults`` check).
- 154 spare clusters (one row of 10 in each of the two macro channels and 134 on a 140 um grid over the
  open bands), 2,618 cells in all: in each, two NAND2, two NOR2, two inverters, a buffer, a 2:1 mux, an
  AND-OR, an OR-AND-invert, an XOR, a delay cell and a scan flop with reset, with four tie cells.
  *Kiviuq-AMC specification*, section Spare cells, derives the plan; *Kiviuq-AMC integration notes*,
  section Spare cells, says how a metal-only change uses them.
- The outline, core, pins, macro places and grid are pinned to release 1.3's; the new netlist starts at
  52.14% against the 52% target (``signoff-13``), and the abstract LEF is equal to release 1.3's byte for
  byte.
- The stitch stage and the chain, chain plan and floorplan checks leave the spare flops out by name and
  count them against the plan: 8 x 1,530 flops. A new own check, ``own-spares``, holds the final database
  to the plan, and CI checks the plan on the global placement.
- The timing ECO gives its new nets a wire load before its setup repair and runs in two rounds, the
  second timed with sign-off's extraction of the first round's result (``eco-09``, ``eco-11``).
- The hand-off views keep each conditional arc's delay and each input edge's delay of a non-unate arc
  when the grade's derates go in through the SDF.
- The placement, tree and routing being new, every timing figure of the views is new: the chip takes
  release 2.0's GDS, netlists, SPEF, SDC and Liberty views together.

How it was worked on
--------------------

Each step, with the run that showed it:


- The fold threshold in the RTL, with the fault that puts release 1.2's threshold back caught by
  ``test=rates`` (the command's ``faults`` check, 1 of 1). CI passes on it (rehearsal ``ci-24``, 483 s).
- The pinned outline. The new netlist starts at 52.14% against the 52% target (``signoff-13``).
- The spare plan and its stage: 154 clusters (one row of 10 in each macro channel, 134 on a 140 um grid),
  2,618 cells, four ties in each cluster with at most 8 inputs on any tie. Placed utilization at global
  route is 65.04% with the spares and 64.13% without (``spares-01``).
- The reach: the weakest spare (``sg13g2_o21ai_1``) drives 330 um into three loads within 1.0 ns, and the
  plan holds every register within 280 um of a cluster along a routable path. The largest distance is
  176.71 um on the stitched placement (``spares-01``).
- Stitching and the chain, chain plan and floorplan checks leave the spare flops out by name and count
  them against the plan: 8 x 1,530 flops (``spares-01``, ``signoff-13``). A copy with a functional flop
  renamed into the spare prefix is rejected.
- The spare check (``make own-spares``) and its two damaged copies, and CI's check of the plan on the global
  placement.
- Every own check of ``make signoff`` passes on the ECO's database of ``spares-01``, run by hand, the spare
  check and the four-state walk (17 of 17 results on both seeds) among them.
- Nets whose extraction is cut in two (two spare tie nets in ``spares-01`` and ``signoff-13``) are written
  again as trees with the same shapes, in the copy that the ECO's extraction reads and on the ECO's
  database after its last router pass.
- The timing ECO's new nets get a wire load from their cells' spread before its setup repair, which
  then sizes a new fanout buffer for its route: setup at sign-off rose from -0.726 ns (``spares-01``) to
  -0.023 ns (``eco-09``).
- The ECO runs in two rounds (``make flow-eco1``, ``flow-eco1-extract``, ``flow-eco``). The second round runs the
  same ECO on the first round's result, timed with sign-off's extraction of it, and repairs what the first
  round's routes moved. On ``eco-09``'s first round it gave setup +0.013 ns and hold +0.070 ns at sign-off,
  with every layout and timing check that ran passing (``eco-11``, not a whole run).
- Both rounds route again the nets of a cell whose pins the setup repair swapped (``eco-11``).
- ``make signoff`` from an empty build folder ran to its end for the first time (``signoff-14``, commit
  ``1caba5d``, one ECO round, ``FLOW_CORES=8 CORES=6``) in 5 h 15 min: 1 h 53 min to the GDS, 6 min for the
  extraction, 43 min for the ECO, 2 h 27 min for the command with the own checks beside it. Its routed database is ``signoff-13``'s
  and its ECO database ``eco-09``'s byte for byte. DRC ran on release 2.0 for the first time and found no
  violation (8,682 s). The command passes 29 checks and leaves ``slack`` open (-0.023 ns), and every own
  check of ``make signoff`` passes; ``make handoff`` stopped in its first timing view, because the view's
  SDF lost a multiplexer select arc's conditional delay (0.3137 ns derated against 0.2548 ns read back on
  ``_232600_``, ``eco-09``).
- The hand-off view writes each SDF block's conditional delays after its unconditional ones (commit
  ``584d7cd``), and annotates the non-unate arcs without a condition from the timer's own delays (commit
  ``ef10ed4``), so that the view's timing equals the derated timing (``signoff-15``).
- The run ``signoff-15``: ``make signoff FLOW_CORES=8 CORES=6`` from an empty build folder, the
  command's verdict 6 h 15 min after the start: SIGNOFF FAIL on one setup endpoint (-0.0065 ns) alone.
- The second ECO round keeps 0.10 ns of setup margin (commit ``8f7b314``); on ``signoff-15``'s first
  round it gave +0.030 ns at sign-off (``eco-12``).
- At 128 points the spectral estimator reads the 128 words that the accumulator writes, and the line
  search takes its addresses modulo ``FFT_POINTS`` (commit ``c29909b``). The bench runs
  ``test=spectral_128`` and ``test=line_128`` on the RTL built at 128 points, in ``make unit``, and both
  fail on the RTL before the fix (16 and 17 errors).
- Static timing follows the flops' clear pins (``sta_preset_clear_arcs_enabled`` in the constraints and
  the hand-off view), so that the reset's paths to ``out_valid``, ``out_frame``, ``ring_out_valid``,
  ``ring_out_data`` and the clock-gate enables are timed. A path from the core reset through a clear into
  a core register is false, from ``u_core_reset.held``, and the place stage gives each clear pin on a
  timed path through a clear an inverter of its own on a trunk from the reset tree's root. At placement
  ``out_valid`` went from -2.09 ns with the false path alone to +0.24 ns (``signoff-16``, not judged by
  sign-off). CI checks that each of the 12 ports has a timed path through its flop's clear and that the
  false path covers paths (3,061), and rejects copies of the SDC without the clear arcs timed.
- Run ``signoff-17`` (commit ``d3015d1``, ``make signoff`` from an empty build folder) laid out the
  128-point repairs and the timed clear paths: SIGNOFF PASS with 30 checks, but the own grade check
  failed on one trunk net below Metal4 on each database, which the clock layer passes had left after
  repeating the same pass.
- The clock layer passes try such a net again alone with a ladder of steps (its trunk neighbours routed
  again with pin windows of 4.5 um, a new global route, both), leave a trunk net's gap to an ordinary
  net to the spacing pass, and run one session at a time (``layers-04``, commits ``46dc6b6`` and
  ``9e087f3``). Run ``signoff-18`` was stopped when the nested pass sessions of its first ECO round
  filled the memory; ``signoff-19`` is the release run.

What is open
------------

- The antenna part of design review S5: a metal-only change mends an antenna fault by a jumper, which
  waits for the first such change.
- The mutants that survive in ``signoff-19`` (4 of 30 functional, 5 of 20 control, listed in its record),
  among them ``u_ring_fit.u_gate.en`` stuck at 1: a clock gate held open changes only power, and no bench
  run tells it apart. Each needs a better test.
- The false path from the core reset through the clears into core registers rests on the reasoning in
  the constraints and in *Kiviuq-AMC specification*, section Clocks, resets and modes; no bench
  assertion covers it.
- The items that release 1.3 left open and that release 2.0 does not touch: the line search at
  roll-offs of 0.25 and below and the rates from 129 to about 144 bins whose width lies at or below 127
  (F1, F3, F5); the grade check's 5 um reach round a trunk net's pins; the trunk rule's spacing, which
  rests on the own check; metal density, which the command's DRC does not check; the chain plan check's
  copy of two procedures of the stitch stage's chain check. The README lists them.
