signoff-13: release 2.0 from an empty build folder, stopped at the extraction
============================================================================

The first whole run of release 2.0 was ``make signoff FLOW_CORES=8 CORES=6`` in a clean clone at commit
``0d9db94``, with an empty build folder and an empty ``HOME``. It built every stage from synthesis to
GDS and then stopped in ``flow-extract``, the sign-off extraction that the timing ECO reads, so neither
the ECO, nor the sign-off command on the final database, nor the own checks, nor the hand-off ran.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 240 s
           fail slow_1p08V_125C: 2 of 89182 loaded nets have no or partial parasitics (unrouted or open?):
                spare_c023_low_0, spare_c132_low_0
   make: *** [flow/flow.mk:163: flow-extract] Error 1
   make signoff exit 2 after 6299 s

Both nets are tie nets of spare clusters. They are routed and clean, but the PDK's OpenRCX rules leave
part of each net unreached, at a via between two Metal2 segments (``spare_c023``) and where a Metal3
segment lies on a Metal2 one between the same points (``spare_c132``). Run ``spares-01``, the same flow
at the same thread count in the working tree, ran about 35 minutes ahead and found the two nets first.
Its databases are byte for byte those of this run through the clock tree, and its global and detailed
routes have the same wire length and via counts, so its record gives the figures and the fix: the ECO's
extraction reads a copy of the routed database with such nets' wires written again as trees, and the
ECO's own database gets the same rewrite after its last router pass (commit ``5dea8cb``).

Stage times of the flow, from ``build/flow/stage_times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Time (s)
   * - Synthesis
     - 214
   * - Floorplan
     - 45
   * - Global placement
     - 191
   * - Spare clusters
     - 4
   * - Design repair and legalization
     - 1,494
   * - Setup repair
     - 81
   * - Scan stitching
     - 19
   * - Clock tree
     - 173
   * - Global route and repair
     - 656
   * - Detailed route with its passes
     - 2,804
   * - Final report and fill
     - 346
   * - GDS
     - 29
   * - Extraction (failed)
     - 240

The machine's memory in use peaked at 18.5 GB during the run, sampled every 20 s. That figure counts
the ``spares-01`` flow beside it, so it bounds this run's own use from above.

Not run: the ECO, the sign-off command on the final database, the own checks and ``make handoff``.
Release 2.0 is not signed off.
