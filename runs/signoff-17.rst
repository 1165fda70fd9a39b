signoff-17: release 2.0 with the clear paths timed, from an empty build folder
================================================================================

``make signoff FLOW_CORES=14 CORES=12`` ran in a clean clone with an empty build folder and an empty
``HOME``, at commit ``d3015d1``: the ECO's second-round margin of 0.10 ns, the spectral estimator and the
line search following ``FFT_POINTS``, and static timing through the flops' clear pins with the false path
into core registers from ``u_core_reset.held`` and the place stage's reset branches (``signoff-16`` gives
how these came about). Later commits change only documents and run records.

The run had finished its first ECO round and its extraction, and was in the second ECO round, when
this record was written; nothing after that is recorded here, and no database of it has been judged by the sign-off command yet. Release 2.0 is therefore still
not signed off. In our own timing of the first round's database with sign-off's extraction (slow corner,
``func``, derated) the worst setup slack is +0.06 ns (``u_fft.u_twiddle1.re_sum_q[30]``), and every
path through a clear that stays timed meets its budget.

Stage times
-----------

From ``build/flow/stage_times.txt``, at 14 threads:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 192
   * - Floorplan
     - 33
   * - Global placement
     - 68
   * - Spare clusters
     - 4
   * - Design repair and legalization
     - 1,333
   * - Setup repair and reset branches
     - 110
   * - Scan stitching
     - 11
   * - Clock tree
     - 162
   * - Global route and repair
     - 467
   * - Detailed route with its passes
     - 2,138
   * - Final report and fill
     - 244
   * - GDS
     - 19
   * - Sign-off extraction for the first ECO round
     - 266
   * - First ECO round with its passes, final report and GDS
     - 1,944
   * - Sign-off extraction of the first round's result
     - 196

The flow reached the GDS in 4,781 s (1 h 20 min), against 6,521 s at 8 threads in ``signoff-15``. The
machine's memory in use, sampled every 20 s, peaked at 33.9 GB up to the first round's end, with light
work beside the run (a CI rehearsal of 7 min during the detailed placement, single-thread timing
sessions).

The clear paths
---------------

The place stage branched the same 17 clear pins as in ``signoff-16``. The paths through the clears, in
a session of our own at the slow corner in ``func`` with the committed constraints, the grade's derates
and propagated clocks (``report_checks -through [get_pins -hierarchical */RESET_B]``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoint through a clear
     - Clock tree stage (estimated wires)
     - Routed, sign-off's extraction
     - First ECO round, its extraction
   * - ``out_valid`` (3.3 ns output delay)
     - +0.35 ns
     - +0.34 ns
     - +0.72 ns
   * - ``out_frame``
     - +0.58 ns
     - +0.41 ns
     - +0.76 ns
   * - ``ring_out_*`` (22 ns)
     - +24.33 ns
     - +23.59 ns
     - +23.60 ns
   * - Gate of ``u_fft.u_pipe_gate``
     - +0.08 ns
     - -0.28 ns
     - +0.09 ns
   * - Gate of ``u_ring_fit``
     - +0.02 ns
     - -0.02 ns
     - +0.11 ns
   * - Other clock-gate enables
     - +0.04 ns and up
     - +0.10 ns and up
     - +0.22 ns and up
   * - Worst recovery
     - +0.34 ns
     - +0.24 ns
     - +0.33 ns

Without ``sta_preset_clear_arcs_enabled``, as up to commit ``584d7cd``, none of these paths is timed:
the rejection copy of CI's constraint check finds no timed path to any of the 12 ports through its
flop's clear. On the routed database ``out_valid``'s path runs from the synchronizer
through the reset trunk and its own inverter:

.. code-block:: text

          2.86    2.86   clock network delay (propagated)
          0.37    3.24 v u_core_reset.held$_DFF_P_/Q (sg13g2_sdfrbpq_1)
          0.19    4.23 ^ reset_trunk_0/X (sg13g2_buf_16)
          0.11    5.21 v reset_branch_0/Y (sg13g2_inv_4)
          0.25    5.46 v u_ingress.out_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
          0.12    5.90 v out_valid (out)
                  6.24   data required time
                  0.34   slack (MET)

Not judged
----------

The sign-off command, the own checks, the clock measurement and the hand-off views have not run on any
database of this run. The figures above are our own ``report_checks`` at the slow corner in ``func``;
the fast corner, ``shift``, hold and the command's gating and recovery checks are not among them.
