place-07: pipelined arithmetic units, setup met at placement
============================================================

The worst paths of place-06 all lay inside the arithmetic units (accumulator squares, phase-statistics
multiplier, CORDIC scaling, spectral sums, line-search tests, ring-fit products, tree decode), each 26 to
29 cells deep. We pipelined those units in the RTL, keeping every result bit-exact with the model: the
multiplies and squares were split into partial products over one or two more stages, the 40-bit sums
were split in halves with a registered carry, configuration and read words were registered before they
fan out, and the divider steps of the spectral estimator and line search take two cycles. The flow and
its settings are those of place-06. The run used 8 threads (``make flow-place flow-report
FLOW_VARIANT=place07 FLOW_CORES=8``).

From ``flow/report.tcl`` on the repaired placement (slow corner with the grade's derates and 0.22 ns
uncertainty for setup, fast corner for hold, ideal clocks, placement parasitics)::

   worst slack max 0.00
   tns max 0.00
   worst slack min -0.71
   tns min -97.15

   final |  0 |  4 | 17 |  0 |  0 | +0.0% |  0.003 |  -16.0 |  0.0 |  0 | u_hist.u_phase_update.wr_data\[31\]$_DFF_P_/D

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-06
     - place-07
   * - Setup WNS, slow corner (ns)
     - -1.54
     - +0.003
   * - Setup TNS (ns)
     - -121.3
     - 0.0
   * - Hold WNS, fast corner, before the tree (ns)
     - -0.72
     - -0.71
   * - Placed cells
     - 76,571
     - 80,996
   * - Utilization at the floorplan
     - 52.0%
     - 51.87%
   * - Die (um)
     - 2,328.48 x 1,455.30
     - 2,395.20 x 1,496.88

The floorplan check passed (412 items), with the densest region, the main band, at 56.9% and the south
tier at 56.5%, so the 60.0% of place-06 is gone. The early sign-off on the legal placement gave SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed.

Still open: hold misses by up to 0.71 ns at the fast corner, mostly on the tree table's data inputs,
whose hold time is 0.37 ns. They are left for hold repair after the clock tree. One slew of 1.04 ns on
``scan_out[0]`` (its chain is not stitched yet) and a load of 0.07 pF against 0.06 on one FFT delay-line
macro output remain. The placed count stays far above the plan.

.. image:: place-07.png
   :width: 480
