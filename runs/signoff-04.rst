signoff-04: whole run from a clean checkout, with clock nets opened by the ECO
=============================================================================

``make signoff FLOW_CORES=10 CORES=10`` ran in a clean clone of commit ``adf70ab``, with ``build/`` a link
to an empty cache folder. Against ``signoff-03`` it has the tree walk's register stage, the constant
CORDIC and twiddle bits written as constants, registers kept off the tree's upper levels, the clock leaf
nets routed again below Metal4 after global route (``grade-01``), and an ECO with slew repair that no
longer routed the trunk nets again. The flow took 95 minutes to the ECO's GDS (synthesis 3 min,
placement and repair 21 min, tree 2 min, global route 10 min, detailed route 31 min, final report
4 min, ECO 17 min), and sign-off's checks other than DRC another 11 minutes.

The routed database before the ECO was whole: sign-off's extraction of it (``flow-extract``) found every
loaded net routed. After the ECO, 150 clock nets were open and the router's checker found 295
minimum-area faults on Metal4 and Metal5, all on clock nets:

.. code-block:: text

   fail opens: 150 of 88154 signal nets open: ring_clk (port ring_clk on Metal2 at 1601.280 0.400 um
     does not reach ANTENNA_64/A), clknet_5_3__leaf_clk_trunk_band_regs (...)
   fail rules/Min_Area/Metal4: 91 ... clknet_2_0_0_ring_clk at 886.080 496.860 um ...
   fail rules/Min_Area/Metal5: 204 ... clknet_0_clk_trunk_band at 1333.440 727.440 um ...
   ECO: 566 nets to route again, 0 of them clock nets

The ECO had kept every clock net's wires, while its incremental global route gave those nets new
guides, and its detailed route then left the kept wires in pieces. The ECO of ``signoff-03`` had routed
every trunk net again and was clean. The fix routes every clock net again in the ECO (run ``eco-04``).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - passed
     - lock, design, bench (14 of 14), coverage, mutants, gatesim, size, equiv, rtl (every register
       proved or resting on the random cycles), structure, crossings, placement, macros, grid, antenna,
       power, corners, constrained, exceptions, sdc
   * - parasitics, routing, lvs
     - 150 open clock nets, 295 minimum-area faults, 2 Metal4 spacing faults on clock nets
   * - drc
     - the PDK's deck (89 minutes) found the same faults and no others: M4.b 2, M4.d 91, M5.d 204
   * - ir
     - two committed feed points lay on no wire, since the straps at the spine are cut in other places
   * - slack
     - setup -0.334 ns (15 endpoints) from ``u_hist.u_hist_amp.b_rdata[3]`` to
       ``u_hist.u_amp_update.wr_data[8]``; hold -0.230 ns at slow and -0.189 ns at fast in ``func``,
       -0.119 ns in ``shift``, on paths timed over the open clock nets
   * - electrical
     - 71.4 fF on ``u_tree.u_table.u_macro/A_DOUT[27]`` against 64 fF
   * - clocks
     - port skew of ``clk`` 0.540 ns against 0.5 ns

The project's own checks ran after the command: chains, scan shift and four-state passed, and grade,
clocks and the feed-point list failed. The hand-off step built every view and then stopped, as it
should, on the SPEF of the open nets (``handoff_load: 4 failed``, 150 nets partially annotated). The
command recorded its figures in the clone's ``runs/signoff.csv``, which is not committed, since the
database was broken.
