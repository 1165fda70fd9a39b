signoff-20: release 2.1, every pin of the clock network within the clock transition limit
==========================================================================================

The run started from an empty build folder on a new machine. ``make flow-extract FLOW_CORES=14`` ran at
commit ``ef51b97`` (release 2.0's documents), and ``make signoff FLOW_CORES=14 CORES=12`` then ran at
commit ``b23d8cb``, which changes the timing ECO (``flow/eco.tcl``), the clock measurement
(``scripts/clock_measure.tcl`` and its damaged copies) and documents. None of these is an input of the
stages up to the first extraction, so ``make signoff`` kept those stages, and it ran both ECO rounds, the
command, the own checks, the clock measurement and the hand-off views at ``b23d8cb``. Later commits change
documents and run records, move the clock measurement's slew reading into one procedure (``80a134a``,
whose ``make own-clocks`` on this run's database and extraction gives the same 61 items in 411 s), and add
``scripts/integration_figures.py``. The layout picture ``signoff-20.png`` is ``make flow-picture-units``
of the final database.

Clock network transitions
-------------------------

In release 2.0 (run ``signoff-19``) the inputs of four leaf buffers of the FFT's gated pipeline branch,
``clkbuf_leaf_{1,3,4,10}_u_fft.g_stage[2].u_butterfly.pipe_clk/A``, read up to 0.4135 ns at the slow
corner against the grade's 0.4 ns on clock nets, in ``func`` and in ``shift``. The sign-off command and
the own checks of that release passed them: the command's electrical check does not judge the clock
network's inner pins, and the clock measurement judged the sinks alone.

All four hang on ``clknet_6_8__leaf_u_fft.g_stage[2].u_butterfly.pipe_clk``. Its driver,
``clkbuf_6_8__f_u_fft.g_stage[2].u_butterfly.pipe_clk``, stands at (1101, 1262) um and its four loads at
(1139 to 1175, 1024 to 1069) um, about 200 um away; every buffer of the tree is an ``sg13g2_buf_16``, the
kit's largest, and each of the four loads has 16 fF of input. On the route step's database of this run,
with sign-off's extraction, those four pins are the only clock pins above 0.30 ns.

The clock measurement now holds every pin of the traced clock nets to 0.4 ns, in ``func`` at the slow,
fast and typical corners and in ``shift`` at the slow and fast corners. On the route step's database with
its sign-off extraction (the database that the first ECO round starts from) it fails:

.. code-block:: text

   pin clkbuf_leaf_10_u_fft.g_stage\[2\].u_butterfly.pipe_clk/A: slew 448.2 ps at slow
   pin clkbuf_leaf_1_u_fft.g_stage\[2\].u_butterfly.pipe_clk/A: slew 446.9 ps at slow
   pin clkbuf_leaf_3_u_fft.g_stage\[2\].u_butterfly.pipe_clk/A: slew 441.7 ps at slow
   pin clkbuf_leaf_4_u_fft.g_stage\[2\].u_butterfly.pipe_clk/A: slew 440.2 ps at slow
   FAIL network_slew_clk_slow 4 of 15968 clock network pins over 400 ps (worst 448.2 ps), 0 without a slew
   FAIL network_slew_clk_typical 2 of 15968 clock network pins over 400 ps (worst 404.1 ps), 0 without a slew
   FAIL network_slew_clk_shift_slow 4 of 15968 clock network pins over 400 ps (worst 448.2 ps), 0 without a slew
   PASS network_slew_clk_fast 0 of 15968 clock network pins over 400 ps (worst 373.5 ps), 0 without a slew

OpenROAD's timer, with the same database, extraction and constraints at the slow corner in ``func``,
gives no violator for ``report_check_types -max_slew -violators`` and reports ``wire13284/A`` (0.977 ns
against 1.0 ns) as the worst pin, while ``report_slews`` gives 0.45 ns rising and 0.44 ns falling on
``clkbuf_leaf_10_u_fft.g_stage[2].u_butterfly.pipe_clk/A``. The constraints' ``set_max_transition
-clock_path 0.4`` is therefore not applied to these pins by that report, which the command's electrical
check and the ECO's own electrical repair both rely on.

The first ECO round eased the net before its repairs (``flow/eco.tcl``, section Clock network
transitions), timing each step with the extraction's wires:

.. code-block:: text

   ECO: clock transitions, step 1: 1 clock nets over 0.350 ns, worst 0.4482 ns, 4 buffers to change
   ECO: clock buffer clkbuf_leaf_10_u_fft.g_stage\[2\].u_butterfly.pipe_clk from sg13g2_buf_16 to sg13g2_buf_8 (and leaf 4, 3, 1)
   ECO: clock transitions, step 2: 1 clock nets over 0.350 ns, worst 0.3698 ns, 4 buffers to change
   ECO: clock buffer clkbuf_leaf_10_u_fft.g_stage\[2\].u_butterfly.pipe_clk from sg13g2_buf_8 to sg13g2_buf_4 (and leaf 4, 3, 1)
   ECO: clock transitions, step 3: 0 clock nets over 0.350 ns, worst 0.3259 ns, 0 buffers to change
   ECO: 4 clock buffers resized in 8 changes, 0 clock nets left over the target

The four buffers' own nets read 0.084 to 0.101 ns with ``sg13g2_buf_4``. The second round, on sign-off's
extraction of the first round's result, found the worst clock load pin at 0.3125 ns and changed nothing.
On the final database the measurement passes in every session; the worst pin of each clock:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Session
     - ``clk``
     - ``ring_clk``
   * - ``func`` slow
     - 312.5 ps, ``clkbuf_leaf_10_u_fft.g_stage[2].u_butterfly.pipe_clk/A``
     - 258.4 ps, ``clkbuf_0_ring_clk/A``
   * - ``func`` fast
     - 230.9 ps, the same pin
     - 116.0 ps, the same pin
   * - ``func`` typical
     - 266.5 ps, the same pin
     - 167.4 ps, the same pin
   * - ``shift`` slow and fast
     - 312.5 and 230.9 ps
     - 258.4 and 116.0 ps

Each session counts 15,966 ``clk`` and 971 ``ring_clk`` pins, none over 400 ps (the ECO took one buffer
out of the register tree's root chain, so two pins fewer than on the route step's database). The damaged
copy of the final database with the buffer that drives the longest net of leaf buffers made
``sg13g2_buf_1`` (``clkbuf_5_11__f_u_phase_stat.gclk``, 701.6 um from its farthest leaf buffer), read with
placement estimates, fails in both modes: 5 of 15,966 pins over at slow, worst 1,164.7 ps, and the
farthest leaf buffer's input, ``clkbuf_leaf_3_u_phase_stat.gclk/A``, at 1,164.1 ps, which ``make
own-clocks`` requires.

Verdict
-------

The command gives **SIGNOFF PASS** with 30 checks, its DRC finding no violation in 6,520 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 309 s
   PASS  electrical   19 of 19 items passed, 304 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  lvs          11 of 11 items passed, 927 s
   PASS  drc          3 of 3 items passed, 6520 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 33 s
   SIGNOFF PASS kiviuq_amc: 30 passed; not applicable: frozen, rebuilt, levels, record

The other checks pass as well: lock, design, size, bench (15 of 15), structure, placement, antenna,
crossings, equiv (38 of 40,105 compare points on 20,000 random cycles), coverage (99.2% lines, 97.3%
branches), grid, parasitics, corners, exceptions, constrained, sdc, macros, gatesim (22 of 22), power
(84.90 mW, 0.024 mW of leakage), mutants, routing, rtl and ir (0.072%, 0.864 mV on ``VDD``). The
electrical check's worst pins are those of ``signoff-19``: ``wire13284/A`` at 0.9942 ns against 1.0 ns and
``u_accum.u_spec_power.u_macro/B_DOUT[7]`` at 55.76 fF against 64 fF. The clocks check gives the port
skew of ``clk`` at 0.324 ns at the slow corner, as in ``signoff-19``, and the worst register clock pin at
typical 67.131 ps against 150 ps (40.2 ps in ``signoff-19``), on
``u_fft.g_stage[7].u_butterfly.out_data[0]``, whose leaf buffer ``clkbuf_leaf_4`` is one of the four now
``sg13g2_buf_4``. The database has 91,023 placed cells (91,031 in ``signoff-19``), 1,688,541 um² of
cell area and 65.17% utilization.

The exceptions check notes again that the false path into core registers (``constraints/kiviuq_amc.sdc``
line 129) needs the project's proof or assertion; the proof is the reasoning in the constraints and in
*Kiviuq-AMC specification*, section Clocks, resets and modes, and no bench assertion covers it. The
mutant run caught 26 of 30 functional and 15 of 20 control mutants; the survivors are those of
``signoff-19`` (its record lists them), among them ``u_ring_fit.u_gate.en`` stuck at 1.

Own checks
----------

The own checks that ``make signoff`` runs beside the command all pass: floorplan, chains (8 x 1,530
flops), scan-shift, spares (154 of 154 clusters, largest register distance 171.18 um), fourstate,
fourstate-walk (17 of 17 results known and equal on both seeds), grade, grade-routed, trunk-spacing,
trunk-spacing-routed, power-sources and unit.

.. code-block:: text

   final database
   PASS trunk_layers 587 of 587 trunk nets with wires, 135419 um on Metal4 and Metal5, 4693 um below,
        0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
   PASS leaf_layers 1642 of 1642 leaf nets with wires, 0 on Metal4 or above
   Spacing: 587 nets checked, 0 faults
   route step's database
   PASS trunk_layers 588 of 588 trunk nets with wires, 134668 um on Metal4 and Metal5, 4874 um below,
        0 nets below Metal4 away from their pins, 18 nets without Metal4 or Metal5
   Spacing: 588 nets checked, 0 faults

The route step's trunk figures equal those of ``signoff-19``. The 18 trunk nets without Metal4 or Metal5
(``scripts/trunk_lower.tcl`` on the final database) are those of ``signoff-19``: 16 two-pin nets with their
pins within 15 um and two tree nets whose pins span 33 and 39 um, with Metal3 pieces of 10.3 and
15.1 um.

Timing
------

The command's own timing, from its ``sta.tsv`` files (setup at the slow corner in ``func``, hold at the
fast corner in both modes):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - ``signoff-19``
     - ``signoff-20``
     - Where (``signoff-20``)
   * - Setup
     - +0.0199 ns
     - +0.01995 ns
     - ``u_fft.u_twiddle1.re_sum_q[30]``
   * - Hold
     - +0.074 ns
     - +0.073 ns
     - ``u_fft.g_stage[2].u_butterfly.out_data[23]`` to the scan data pin of ``out_data[2]`` (``shift``;
       ``func`` +0.0731 ns on the same pin)
   * - ``out_valid`` through its clear (3.3 ns output delay)
     - +0.724 ns
     - +0.743 ns
     - from ``u_core_reset.held``
   * - ``out_frame`` through its clear
     - +0.768 ns
     - +0.697 ns
     - from ``u_core_reset.held``
   * - ``ring_out_valid`` through its clear (22 ns)
     - +24.673 ns
     - +24.675 ns
     - from ``u_ring_reset.held``
   * - Clock-gate enables through a clear
     - +0.096 ns
     - +0.097 ns
     - ``u_ring_fit``, then ``u_fft.u_pipe_gate`` +0.115 ns
   * - Recovery
     - +0.326 ns
     - +0.315 ns
     - ``u_tree.decoded_rate[1]``

Neither end of the worst hold path hangs on the four leaf buffers that the ECO made smaller: the
launch flop is on ``clkbuf_leaf_132`` and the capture flop on ``clkbuf_leaf_131`` of the same branch.

Stage times
-----------

From ``build/flow/stage_times.txt``, at 14 threads. The stages up to the first extraction ran at commit
``ef51b97``, the rest at ``b23d8cb``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 226
   * - Floorplan, global placement and spares
     - 119
   * - Design repair, legalization and setup repair
     - 1,256
   * - Stitching
     - 9
   * - Clock tree
     - 179
   * - Global route and repair
     - 596
   * - Detailed route with its passes
     - 2,070
   * - Final report and fill
     - 286
   * - GDS
     - 32
   * - Sign-off extraction for the first ECO round
     - 416
   * - First ECO round with its passes, final report and GDS
     - 2,778
   * - Sign-off extraction of the first round's result
     - 219
   * - Second ECO round with its passes, final report and GDS
     - 1,332

The first ECO round ran beside a CI rehearsal at ``b23d8cb`` (9 of 9 steps in 616 s). The machine's memory in use, sampled every 20 s
from the first ECO round on, peaked at 34.4 GB at the command's start, with the early clock measurement
below running beside it.

Clock layer passes
------------------

Every pass ended with no clock net on the wrong layers and no gap below the trunk rule. The route step's
trunk passes needed step 1 of the ladder for ``clknet_5_5_0_clk_trunk_band_regs``, and the first ECO
round's needed steps 1 and 2 for ``clknet_4_6_0_u_accum.gclk``, as in ``signoff-19``; the second round's
31 trunk nets were kept in one pass.

Clock measurement and hand-off views
------------------------------------

After the command, ``make signoff`` ran the clock measurement on its extraction and then ``make handoff``
in its own sequence. The measurement passes (61 items; ``clk`` at the slow corner from 2.092 to 2.841 ns,
mean 2.458 ns, as in ``signoff-19``; at the fast corner 0.946 to 1.297 ns; every SRAM's clock ahead of
its read registers) and rejects both damaged copies: the one with the farthest register hung on the head's
net (1 of 11,508 pins over 150 ps at typical, 1,316.6 ps) and the one with the weak tree buffer above. The
same measurement was run on the same database and extraction while the command's DRC was running, and
again at commit ``80a134a``, which only moves the slew reading of the script into one procedure; all
three give the same items.

Each view's SDF check gives the derated figures back (``func`` at the slow corner: setup 0.0200 ns
derated, 0.0199 ns from the SDF; hold 0.1397 ns), and the load reads every view together:

.. code-block:: text

   PASS liberty_kiviuq_amc_func_slow 93 of 93 ports, 136 timing groups
   PASS liberty_kiviuq_amc_shift_slow 93 of 93 ports, 153 timing groups
   PASS timing_func setup WNS 0.020 ns with the constraints of func, the netlist and its SPEF
   handoff_load: 0 failed
   FAIL lef_read ODB-0292          (the copy with the LEF cut after 400 lines, rejected)

The load passes 31 of 31 items. The views were also built once from the same database and extraction
while the command's DRC was running; ``scripts/integration_figures.py`` reads the same figures from both.

*Kiviuq-AMC integration notes* take their figures from these views and reports through
``scripts/integration_figures.py`` (port slacks from ``reports/MODE_CORNER_ports.rpt``, arrivals from
``reports/MODE_CORNER_clocks.rpt``, the Liberty ``min_clock_tree_path``, ``max_clock_tree_path`` and
output tables at 10 fF, the files' sizes), and from the command's ``sta.tsv`` and IR-drop logs.

Not run
-------

The command's DRC does not check metal density, as its note says. The abstract LEF was not compared
with release 2.0's.
