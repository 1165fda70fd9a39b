signoff-07: clean ``make signoff``, SIGNOFF PASS
================================================

.. image:: signoff-07.png

A clone of commit ``31d6ac5`` ran ``make signoff FLOW_CORES=12 CORES=12`` into an empty build folder.
Its flow, extraction and first ECO were the same as in ``signoff-06``, and the placed, clock-tree,
routed and final databases came out byte for byte equal to that run's. While that ECO was running, the
root chain trim of ``eco-07`` was committed (``69ed882``, with the port skew row taken out of
``signoff/pending``), so the run was stopped, the clone was moved to ``69ed882`` and ``make signoff`` was
started again in it. Between the two commits ``design.json`` had gained the bench run
``test=rates_odd``, so synthesis ran again. It wrote the same netlist byte for byte, and every later
stage up to the extraction was up to date. The ECO, the command, the own checks and the hand-off views
then ran in full. The flow to the extraction took 1 h 12 min in the first pass, the ECO with its final
report and GDS 23 minutes, and the command 1 h 52 min, most of it in DRC.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed, 926 s
   PASS  drc          3 of 3 items passed, 6751 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kiviuq_amc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, bench (15 of 15 items, 11 runs), coverage (99.2% lines, 97.3%
branches), mutants (27 of 30, 15 of 20 control), gatesim (22 of 22), size, equiv, rtl (38 of 13,101
registers' next states on random cycles, 64 random runs without a difference), structure, crossings,
placement, macros, grid, routing, antenna, power, ir, DRC with no violation, LVS (11 of 11), corners,
parasitics, electrical, sdc, constrained, clocks, exceptions and goals. ``record`` wrote its figures
to ``runs/signoff.csv``, which is committed from this run. ``make signoff`` ended with status 1, from
the own grade check alone (below).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-06
     - signoff-07
   * - Setup, slow, func
     - -0.113 ns, 1 endpoint
     - +0.054 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.055 ns
     - +0.023 ns (``u_accum.u_spec_env.b_rdata[17]`` to a scan data pin in ``g_stage[7]``)
   * - Worst SRAM read path, slow
     - +0.063 ns
     - +0.086 ns (``u_tree.u_table`` ``A_DOUT[29]``)
   * - Port skew ``clk``, slow, func
     - 0.501 ns
     - 0.359 ns (``u_hist.u_amp_update.next_6[8]``)
   * - Mean ``clk`` register arrival, slow
     - 2.298 ns
     - 2.270 ns
   * - Transition, load, fanout
     - met
     - met (worst 0.877 ns, 51.0 fF, 8)
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - Placed cells, cell area
     - 88,425, 1,653,786 um²
     - 88,255, 1,651,919 um²
   * - Utilization
     - 64.2%
     - 64.1%
   * - Power, IR drop
     - 85.1 mW, 0.051%
     - 85.0 mW, 0.051% (``VDD``), 0.049% (``VSS``)

Mutant 4 of the draw (the twiddle correction bit) is now caught by ``test=rates_odd``. The survivors
are 0, 5, 12, 90, 96, 103, 105 and 106, which the verification page explains.

Steps
-----

- Tree step, global route and detailed route as in ``signoff-06``, whose databases these equal.
- ECO: sign-off's extraction read setup -0.26 ns and hold -0.04 ns at its start. The trim took 3 of the
  12 delay buffers out of the register tree's root chain (port skew 0.547 to 0.360 ns in the session's
  arrivals), and 111 chained rebuffer cells were removed. Setup repair by sizing ended at +0.044 ns
  on its own view. The hold repair found 293 endpoints below its margin and stopped at +0.036 ns.
  3,671 nets were routed again (2,237 clock nets), with no router violation and no antenna violation.

Own checks
----------

.. code-block:: text

   own-checks: PASS chains
   own-checks: PASS scan-shift
   own-checks: PASS fourstate
   own-checks: FAIL grade, see build/check/own/grade.log
   own-checks: PASS clocks
   own-checks: PASS power-sources

The grade check fails on layers alone, as in ``signoff-06``:

.. code-block:: text

   FAIL trunk_layers 601 of 601 trunk nets with wires, 139427 um on Metal4 and Metal5, 6015 um below,
        41 nets below Metal4 away from their pins (clknet_2_0_0_ring_clk clknet_4_2__leaf_ring_clk ...),
        20 nets without Metal4 or Metal5
   FAIL leaf_layers 1636 of 1636 leaf nets with wires, 13 on Metal4 or above (clknet_leaf_24_u_cordic.gclk ...)

Both stand in ``signoff/pending``, with the attempts of ``grade-01``, ``signoff-04`` and ``eco-04``. The
clock measurement passed, and this time its damaged copy was rejected.

The four-state ``+classify`` run, which ``make signoff`` does not make, failed on this run's database
with both fill seeds, where it had passed on the routed netlist of ``signoff-03``:

.. code-block:: text

   FAIL classify_done DONE after about 42041 clk cycles (at most 40,000)
   FAIL tree_unloaded CLASS reads 0x0000xxxx, expected class 0xFF with the tree error bit
   FAIL results 17 of 17 result registers unknown after the walk
   FAIL ring_out_data unknown in 160 of 4942 ring cycles with ring_out_valid high (0 with it low)

The short four-state run of the own checks passed on the same database. The verification page gives
what is known of the cause. After the run the fill of ``--fill-seed`` was extended to the ring fitter's
``place_radius`` and ``half_step`` (``scripts/fourstate_sim.sh``), which the short run does not use.
``make own-fourstate`` at commit ``ea7928a`` on this run's database passed again (``fourstate_sim:
passed``) and rejected its damaged copy (``out_frame`` unknown in 69 of 1,056 cycles).

Hand-off views
--------------

``make handoff`` built every view and read them back together: 31 of 31 items passed, and
``timing_func`` read setup +0.054 ns from the netlist and SPEF. The copy with a truncated LEF failed to
load (``FAIL lef_read ODB-0292``).

.. code-block:: text

   func_slow_setup:  worst slack max 0.054   tns max 0.000   worst slack min 0.159
   func_fast_hold:   worst slack max 3.192   tns max 0.000   worst slack min 0.023
   shift_slow_setup: worst slack max 10.818  tns max 0.000   worst slack min 0.192
   shift_fast_hold:  worst slack max 15.343  tns max 0.000   worst slack min 0.023

   worst port per interface      setup, slow                          hold, fast
   west_samples                  1.587  in_q[9]                       0.217  in_sync
   east_samples                  2.552  out_frame                     0.208  out_q[10]
   ring_input                   20.818  ring_in_data[2]               0.135  ring_in_valid
   ring_output                  26.756  ring_out_data[7]              0.230  ring_out_data[1]
