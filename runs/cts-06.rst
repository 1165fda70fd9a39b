cts-06 to cts-09: registers kept off the tree's upper levels
============================================================

Sign-off of run ``signoff-03`` read 304.8 ps of clock slew at the typical corner on
``u_fft.u_stage1.wait_valid[0]``, against 150 ps. The tree builder had hung that flop on the level-5 net
``clknet_5_15_0_clk_trunk_band_regs``, 330 um from its driver, beside four leaf buffers. We ran the tree
step four times in variant ``hclock`` on the stitched placement of ``signoff-03``, on 3 threads, and
measured each result with ``scripts/clock_measure.tcl`` on placement parasitics.

cts-06 is the flow as it was. It found 13 register clock pins on 12 nets that also drive tree cells. In
cts-07 each such pin got a leaf buffer of its own at the pin, which left the long wire on the upper net,
so that register became the latest sink (3.539 ns at slow). In cts-08 the buffer stood at the driver,
which left the pin at 149.6 ps before routing, and routing roughly doubles that. cts-09, which the flow
keeps, joins the pin to a sibling leaf with fewer than 8 loads within 100 um, or else puts its buffer on
the line from the driver to the pin, at most 100 um from the pin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - cts-06
     - cts-09
   * - Worst register clock slew, typical
     - 396.4 ps, 6 pins over 150 ps
     - 39.5 ps
   * - Worst sink slew, slow / fast
     - 416.4 / 386.8 ps
     - 317.6 / 294.6 ps (an SRAM pin)
   * - ``clk`` insertion delay, slow
     - 2.418 to 3.477 ns (skew 1.059 ns)
     - 2.534 to 3.475 ns (skew 0.941 ns)
   * - ``clk`` insertion delay, fast
     - 1.271 to 1.840 ns (skew 0.569 ns)
     - 1.316 to 1.850 ns (skew 0.533 ns)
   * - Setup / hold after the step's repair
     - +0.016 / +0.030 ns, 882 hold buffers
     - +0.016 / +0.030 ns, 879 hold buffers

The measurement now reports the worst sink slew per corner and fails on a register pin over 150 ps at
typical. A copy with the farthest register hung on ``clk_trunk_band`` failed at 1,172.6 ps on
``u_fft.g_stage[3].u_delay.line[15][24]``, as ``make own-clocks`` requires.

The 54 ``delaybuf`` cells that the builder's latency balancer inserts were left in place. They aim every
branch at the three large gated branches, but with sign-off's extraction of ``signoff-03`` those branches
end up the earliest (2.043 to 3.257 ns at slow, skew 1.214 ns). The spread does not set the worst setup
path of ``signoff-03``, whose clocks share the chain, and trimming it would help one direction of the
crossings between gated and free-running branches and hurt the other. The SRAM clock pins reach 317.6 ps
at slow before routing, inside the grade's 0.4 ns, and sign-off's 150 ps check covers register pins only.
