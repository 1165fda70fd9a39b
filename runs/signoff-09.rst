signoff-09: clean ``make signoff`` at ``970cd09``, the release 1.1 run
=====================================================================

.. image:: signoff-09.png

The picture shows the final database with each standard cell coloured by the top-level unit it belongs
to (logic cells take the unit of the registers they connect to; buffers, ties and clock tree cells are
grey) and the clock trunk on Metal4 and Metal5 as black lines. It is made by ``make flow-picture-units``.

A clone of commit ``970cd09`` ran ``make signoff FLOW_CORES=12 CORES=12`` into an empty build folder,
from 14:46, and stayed at that commit throughout. At ``970cd09`` the clock layer passes run after the
route step but not after the ECO (``ECO_CLOCK_LAYERS`` 0), since in ``signoff-08`` the passes after
the ECO had left 6 spacing faults. Synthesis to the route took 1 h 24 min, the finish, GDS and extraction
8 minutes, the ECO with its final report and GDS 32 minutes, and the command 2 h 40 min, most of it in DRC (9,480 s).
The machine also ran the experiments of ``layers-02`` (3 to 4 threads) and a CI rehearsal (2 cores)
beside it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  routing      6 of 6 items passed, 878 s
   PASS  lvs          11 of 11 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 9480 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kiviuq_amc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench (15 of 15 items, 11 runs), coverage (99.2% lines, 97.3%
branches), mutants (27 of 30, 15 of 20 control), gatesim (22 of 22), size, equiv, rtl (38 of 13,101
registers' next states on random cycles, 64 random runs without a difference), structure, crossings,
placement, macros, grid, routing, antenna, power, ir, DRC with no violation, LVS (11 of 11), corners,
parasitics, electrical, sdc, constrained, clocks, exceptions and goals. ``record`` wrote its figures to
``runs/signoff.csv``, which is committed from this run. ``make signoff`` ended with status 1, from the
own grade check and the four-state walk's time-out (below).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-07
     - signoff-09
   * - Setup, slow, func
     - +0.054 ns
     - +0.051 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.023 ns
     - +0.014 ns (``u_accum.u_spec_env.b_rdata[17]`` to a scan data pin in ``g_stage[7]``)
   * - Port skew ``clk``, slow, func
     - 0.359 ns
     - 0.364 ns (``u_hist.u_amp_update.next_6[8]``)
   * - Mean ``clk`` register arrival, slow and fast
     - 2.270 and 1.036 ns
     - 2.286 and 1.052 ns
   * - Transition, load, fanout
     - met (worst 0.877 ns, 51.0 fF, 8)
     - met (worst 0.877 ns, 51.0 fF, 8)
   * - Mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Placed cells, cell area
     - 88,255, 1,651,919 um²
     - 88,255, 1,651,886 um²
   * - Utilization
     - 64.1%
     - 64.1%
   * - Power, IR drop
     - 85.0 mW, 0.051%
     - 85.0 mW, 0.0505% (``VDD``), 0.0485% (``VSS``)
   * - Own grade, trunk below Metal4 away from pins, leaf nets on Metal4 or above
     - 6,015 um on 41 nets, 13
     - 6,190 um on 44 nets, 13

The route step now runs the clock layer passes, so its database differs from that of ``signoff-07``,
but the ECO routes every clock net again, and hold ends 9 ps lower than there.

Steps
-----

- Route step: the passes found the same 13 leaf and 20 trunk nets as in ``signoff-08`` and kept both
  (0 open, 0 router and 0 antenna violations), and the grade check on this database passes
  (``own-grade-routed``).
- ECO: the trim took 3 of the 12 delay buffers out of the register tree's root chain (port skew 0.547
  to 0.362 ns in the session's arrivals), 111 chained rebuffer cells were removed, and 2,235 clock
  drivers and 12,462 clock sinks were kept as built. Setup repair left 15 endpoints below its target
  on its own view, and hold repair found 291 endpoints and inserted 2 buffers. 3,670 nets were routed
  again, 2,237 of them clock nets, with 0 router and 0 antenna violations.

Own checks
----------

.. code-block:: text

   own-checks: PASS chains
   own-checks: PASS scan-shift
   own-checks: PASS fourstate
   own-checks: FAIL fourstate-walk, see build/check/own/fourstate-walk.log
   own-checks: FAIL grade, see build/check/own/grade.log
   own-checks: PASS grade-routed
   own-checks: PASS power-sources
   own-checks: PASS clocks

The clock measurement, which runs after the command on its extraction, passed (SRAM clocks 0.11 to
0.31 ns ahead of their read registers at the slow and fast corners) and rejected its damaged copy.

The grade check fails on the layers alone, with the ECO's clock routing:

.. code-block:: text

   FAIL trunk_layers 601 of 601 trunk nets with wires, 139259 um on Metal4 and Metal5, 6190 um below,
        44 nets below Metal4 away from their pins (clk_trunk_spine clk_trunk_band clknet_2_0_0_ring_clk ...),
        20 nets without Metal4 or Metal5
   FAIL leaf_layers 1636 of 1636 leaf nets with wires, 13 on Metal4 or above (clknet_leaf_24_u_cordic.gclk ...)

These are the nets that the passes after the ECO route again in ``layers-02`` (13 leaf, 44 trunk), where
the check then passes on the same ECO database.

The four-state ``+classify`` walk failed by its time limit: on both fill seeds the simulation was
stopped after 3,600 s (``vvp ended with status 124``), after the latency samples had passed and before
the walk ended. On ``signoff-07``'s database it had taken 24 minutes a seed; here the machine ran the
command's DRC (two KLayout processes) and the ``layers-02`` experiments beside it. A time-out is a
failure, and it stands as the run's result. The same target was run again on this run's database once
the command's other checks had ended: ``make own-fourstate-walk`` from 18:10, still beside the
command's DRC and the DRC of ``layers-02``'s ``x4``, passed in 48 minutes: on
both seeds ``DONE`` after about 36,740 cycles, ``CLASS`` 0x000080FF (the tree error), 0 of 17 result
registers unknown, and the two seeds' results and signatures equal (simulation 2,857 s). The time limit
of the walk is now two hours (commit ``10cca42``).

Hand-off views
--------------

``make handoff`` built every view from this run's database and the command's extraction and read them
back together: 31 of 31 items passed (``handoff_load: 0 failed``), and ``timing_func`` read setup
+0.051 ns from the netlist and SPEF. The copy with a truncated LEF failed to load (``FAIL lef_read
ODB-0292``).

.. code-block:: text

   func_slow_setup:  worst slack max 0.051   tns max 0.000   worst slack min 0.157
   func_fast_hold:   worst slack max 3.184   tns max 0.000   worst slack min 0.014
   shift_fast_hold:  worst slack max 15.339  tns max 0.000   worst slack min 0.014

   worst port per interface (func)  setup, slow                       hold, fast
   west_samples                  1.578  in_q[9]                       0.222  in_sync
   east_samples                  2.561  out_frame                     0.202  out_q[10]
   ring_input                   20.801  ring_in_data[2]               0.135  ring_in_valid
   ring_output                  26.756  ring_out_data[7]              0.230  ring_out_data[1]
