place-06: the committed flow from a clean build
===============================================

This run (variant ``ci``) is the flow as committed, from an empty build folder: ``make ci-flow``, then
``make flow-early`` and ``make flow-place``. ``make ci-flow`` took 15 min 9 s on 4 cores (synthesis
about 3.5 min, of which ABC 2.5, global placement 2.1, ``repair_design`` 4.1, detailed placement 1.0,
the checks 2.5) and passed::

   ci_checks: mode func, 0 failures
   ci_checks: mode shift, 0 failures
   check_floorplan: 406 passed, 0 failed
     FAIL macro u_accum.u_spec_power.u_macro is MX, the plan has R0
     FAIL pin in_valid is not on the west edge at the main band

(the last two lines are the damaged copy of ``check-floorplan-rejects``, which must fail). The early
sign-off run took 54 s::

   PASS  constrained  19 of 19 items passed, 52 s
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  sdc          23 of 23 items passed, 52 s
   SIGNOFF PARTIAL kiviuq_amc (not signed off): 4 passed; not applicable: placement

Setup repair (``flow/repair.tcl``, 9.6 min) went from -4.84 ns after legalization to -2.46 ns, removed
282 chained rebuffer cells and ended at -1.54 ns. ``flow/report.tcl`` with the committed SDC::

   worst slack max -1.54
   tns max -121.34
   worst slack min -0.72
   units                               slack   ends  depth  worst path
   u_accum -> u_accum                 -1.536     28     29  u_accum.im_1[1]$_DFF_P_/Q -> u_accum.im_part_high[20]$_DFF_P_/D
   u_phase_stat -> u_phase_stat       -1.491     76     26  u_phase_stat.operand_a[2]$_DFF_P_/Q -> u_phase_stat.part_low[24]$_DFF_P_/D
   u_cordic -> u_cordic               -1.290      8     29  u_cordic.x[12][0]$_DFF_P_/Q -> u_cordic.product_high[23]$_DFF_P_/D
   u_spectral -> u_spectral           -1.078     72     27  u_spectral.state[2]$_DFFE_PN0P_/Q -> u_spectral.moment[39]$_SDFFCE_PN0P_/D
   u_line_search -> u_line_search     -1.045     42     29  u_line_search.window[0][1]$_DFFE_PP_/Q -> u_line_search.sides_a[31]$_DFFE_PP_/D
   u_core_link -> u_cordic            -0.805      5     29  u_core_link.cfg_amp_scale[5]$_DFFE_PP_/Q -> u_cordic.product_low[22]$_DFF_P_/D
   u_ring_fit -> u_ring_fit           -0.702     12     28  u_ring_fit.product_d[1]$_DFFE_PP_/Q -> u_ring_fit.moment[3][22]$_SDFFCE_PN0P_/D
   u_accum -> u_spectral              -0.660      8     29  u_accum.u_spec_power.b_rdata[0]$_DFFE_PP_/Q -> u_spectral.total[39]$_SDFFCE_PN0P_/D
   u_tree -> u_tree                   -0.555      6     27  u_tree.u_table.rdata[59]$_DFFE_PP_/Q -> u_tree.walk_addr[3]$_SDFFE_PN0P_/D
   u_fft -> u_fft                     -0.297      2     28  u_fft.u_stage1.u_butterfly.diff_im_carry$_DFF_P_/Q -> u_fft.u_stage1.u_butterfly.out_data[15]$_DFF_P_/D

The stage target is -0.37 ns, and it is missed by 1.2 ns. Every miss above -0.3 ns lies inside one
unit, between registers of that unit, at 26 to 29 cells of logic, and the multiply stages of
``u_accum``, ``u_phase_stat`` and ``u_cordic`` lead. At this placement a 29-cell stage takes about 8.3 ns
at the slow corner with the grade's derate, so these stages need another register each (about 4 ns of
logic per stage), or the multiplies a narrower partial-product stage. ``u_core_link -> u_cordic`` is a
configuration register feeding a multiplier directly; it can be registered in ``u_cordic``. No miss
runs between rows or through a channel, so none is caused by the floorplan.

Hold at the fast corner reads -0.72 ns with ideal clocks. It is repaired after the clock tree, not
here. One slew of 1.10 ns (``fanout7549/A``) is left over the 1.0 ns limit by ``repair_design``.

The region check failed after setup repair, by a hair::

   region south tier        47822 um2 free    28715 um2 cells  60.0%
   check_floorplan: 405 passed, 1 failed
     FAIL region south tier at 60.0%, above 60%

That region is the open part of the south tier west of the tree table, between the south channel and
the main band. It stood at 59.6% after legalization, in the database that CI checks, so the check passed there. The fix for the next
run is a partial blockage there (``create_blockage -max_density 50``) or a lower placement density.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - place-05 (t8)
     - place-06
   * - WNS (ns)
     - -2.69
     - -1.54
   * - TNS (ns)
     - -424.1
     - -121.3
   * - Rebuffer chains removed
     - 0
     - 282
   * - Instances, macros aside
     - 77,393
     - 76,571

.. image:: place-06.png
   :width: 480
