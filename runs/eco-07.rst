eco-07: the register tree's root delay chain trimmed in the ECO
===============================================================

Port skew of ``clk`` failed in ``signoff-06`` and ``eco-06`` at 0.501 ns against 0.5 ns, on
``u_ingress.west_valid``. Sign-off measures each port register's clock arrival against the mean over
all 11,508 ``clk`` registers, not only the port registers, and the west and east port registers hang on
the free-running register tree. The tree builder pads that tree with 12 ``sg13g2_buf_16`` delay buffers
between ``clk_trunk_head`` and ``clkbuf_regs_0_clk`` to match the gated branches, judged with its own
estimates. On the routed and extracted database of ``eco-06`` the 1,190 free-running registers came at
2.892 ns on average and the 10,330 gated ones at 2.435 ns (slow corner, the session's derated
arrivals). The chain is 0.46 ns too long there.

A first estimate on that database zeroed the delay of the first k chain buffers by an instance derate,
with sign-off's extraction and nothing routed again. Setup at slow stayed at +0.06 ns up to k = 7. The
cost is hold at fast on paths from the register tree into the gated branches.

.. list-table:: Chain buffers zeroed on the ``eco-06`` database (session arrivals, slow and fast)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Buffers out
     - ``west_valid`` against the mean (ns)
     - Hold at fast (ns)
     - Hold endpoints below 0
   * - 0
     - +0.544
     - +0.05
     - 0
   * - 2
     - +0.335
     - -0.02
     - 3
   * - 3
     - +0.239
     - -0.06
     - 44
   * - 4
     - +0.143
     - -0.10
     - 102
   * - 6
     - -0.048
     - -0.17
     - 187

``flow/eco.tcl`` now takes buffers out of the chain's head end before any repair. It reads each
buffer's delay and every ``clk`` register's arrival from sign-off's extraction, finds the port
registers as the ends of paths from the data inputs and the starts of paths to the outputs (68, as
sign-off counts them), and takes out the fewest buffers that bring every port register within 0.35 ns
of the mean, or else the number that gives the least skew. From three buffers on, the late gated port
registers of ``u_hist``, which the trim does not move, bind at about 0.36 ns, since each buffer taken
out also lowers the mean, so it took three. The early gated ones of ``u_phase_stat`` lie about 0.34 ns
before the mean there. The hold repair that follows
mends the crossings that lose hold, and every clock net is routed again as before.

The run took this ECO on the routed database of ``signoff-06`` (its ``base`` variant) with that run's
extraction, at 3 threads, then ``do-6_report do-gds`` as variant ``pt_eco``, and sign-off with
``--only timing,clocks,electrical -D variant=pt_eco``. DRC, LVS, function and power were not run on it.

.. code-block:: text

   ECO: 0 chain buffers out, port skew 0.547 ns
   ECO: 2 chain buffers out, port skew 0.372 ns
   ECO: 3 chain buffers out, port skew 0.360 ns
   ECO: 4 chain buffers out, port skew 0.371 ns
   ECO: 3 of 12 delay buffers taken out of the register tree's root chain, 68 port registers, 10.3% of the registers free-running
   [INFO RSZ-0046] Found 293 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.088 |  -1.034 | u_hist.u_amp_update.bin_2[6]$_DFF_P_/SCD
       final |       0 |       2 |            0 |    +0.2% |   0.036 |   0.000 | u_line_search.excess_e[28]$_DFFE_PP_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: 3671 nets to route again, 2237 of them clock nets
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Sign-off, ``--only timing,clocks,electrical``
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - eco-06
     - eco-07
   * - Port skew ``clk``, slow, func
     - 0.501 ns (``u_ingress.west_valid``)
     - 0.359 ns (``u_hist.u_amp_update.next_6[8]``, late, on a gated branch)
   * - Mean ``clk`` register arrival, slow
     - 2.298 ns
     - 2.270 ns
   * - Setup, slow, func
     - +0.063 ns
     - +0.054 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.052 ns
     - +0.023 ns (``u_accum.u_spec_env.b_rdata[17]`` to a scan data pin in ``g_stage[7]``)
   * - Transition, load, fanout
     - met
     - met (worst 0.877 ns, 51.0 fF)

``clocks`` then failed only on its pending row, under which nothing failed, so the row goes with this
change. The hold repair found 293 endpoints below its 0.08 ns margin (339 in ``eco-06``) and stopped
at +0.036 ns on a scan data pin in ``u_line_search``, short of the margin, where ``eco-06`` reached it.
Its last row counts only the buffers of the last pass, and the area column shows both runs adding
0.2%. Sign-off then read +0.023 ns, since the clock nets are routed again after the repair. This is one ECO on one routed database, and the next ``make signoff`` must show
it from a clean checkout.
