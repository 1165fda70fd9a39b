place-02: scan enable held by case analysis
===========================================

With the ties shared, setup repair at placement stopped at::

   final |  71 |  730 |  523 |  0 |  192 | +0.3% |  -5.175 |  -64.9 | -48.3 | 41 | u_tree.u_table.u_macro/A_MEN

and the report of ``flow/report.tcl`` showed the cause::

   u_ingress.smp_i[5]$_DFFE_PP_/SCE        1.00  107.07 -106.07 (VIOLATED)
      0.013    8.960    0.123    0.668 v _214142_/Y (sg13g2_a21oi_2)
                          -11.738   -4.658   library setup time

The flow read the SDC with ``scan_en`` held at 0, so ``repair_design`` saw a constant and never buffered
the net, which reaches 9,792 scan enables, 16 clock gates and the SRAM enables. Its 107 ns slew then
passed through the SRAM enable gates (``A_MEN``, ``A_WEN``) and gave the macros an 11 ns setup time from
their Liberty tables. The two worst groups (``u_tree`` and ``u_fft``, 3 cells deep) were this alone.

The CI checks also failed on the legal placement::

   ci_checks: mode func, 9533 failures
     supply: fanout4757/VSS is on no net

because the repair buffers had no supply connections.

Fixes for place-03: the flow sets ``SCAN_PINS_FREE``, under which the SDC leaves ``scan_en`` and
``scan_mode`` free, as the sign-off modes never see it. Both nets then get buffer trees and shift paths
get hold repair. ``flow/place.tcl`` runs ``global_connect`` after detailed placement and after setup
repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - place-02
     - place-03
   * - WNS after setup repair (slow)
     - -5.33 ns
     - -4.51 ns
   * - Worst group
     - ``u_tree`` SRAM enable
     - ``u_hist`` increment
   * - Scan enable slew
     - 107 ns
     - within 1.0 ns

.. image:: place-02.png
   :width: 480
