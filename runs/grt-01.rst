grt-01: the tree walk's register stage at global route
======================================================

Commit ``9a0d3b8`` gives the tree walk's node decode a register stage of its own, so a node takes four
cycles. We took it from a clean clone to global route with ``make flow-grt FLOW_CORES=6`` before the
whole run, to see whether the walk's path, which set the worst setup of ``signoff-03`` (-0.141 ns from
``u_tree.u_table.rdata[13]`` to ``u_tree.walk_addr[0]``), was gone before routing.

It was. The stage's repair ended with one setup endpoint left, in the first twiddle multiplier, and the
hold left was on a scan data input, which the flow's view times at the functional clock because
``scan_en`` is free there:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 0.03 -repair_tns 100 -verbose
       final |  7 |  96 | 118 |  0 |  59 | +0.1% |  -0.007 | ... | u_fft.u_twiddle1.re_sum_q\[29\]$_DFF_P_/D
       final |  0 |   3 |   0 | +0.5% |  -0.058 |  -0.137 | u_fft.g_stage[2].u_delay.line[25][10]$_DFF_P_/SCD

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-03 (old walk)
     - grt-01
   * - Setup after placement repair
     - not recorded
     - -0.02 ns, TNS -0.03 ns
   * - Setup / hold after the tree step
     - +0.016 / +0.030 ns
     - -0.04 / +0.03 ns, 799 hold buffers
   * - Setup / hold after global route and repair
     - +0.002 / +0.011 ns
     - -0.007 / -0.058 ns (scan data input)
   * - Overflow
     - 0
     - 0, Metal2 51.8%, Metal3 53.5%
   * - Cells after global route
     - not recorded
     - 85,724

The run stopped at global route by design, so nothing here is a routed or sign-off figure.
