place-05: buffer sizes, ABC scripts and rebuffer chains
=======================================================

Two runs started from the same RTL with ``MATCH_CELL_FOOTPRINT=0`` passed to every stage: ``t7`` with
ABC's area script and ``t8`` with its speed script. After setup repair at placement
(``flow/report.tcl``, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Figure
     - place-04
     - t7, area script
     - t8, speed script
   * - Cells at the floorplan (um²)
     - 1,068,045
     - 1,069,052
     - 1,093,767
   * - WNS (ns)
     - -4.05
     - -4.99
     - -2.69
   * - TNS (ns)
     - -244.4
     - -363.4
     - -424.1
   * - Worst group
     - ``u_hist``, depth 62
     - ``u_hist``, depth 61
     - ``u_accum``, depth 8

Freeing the footprint alone changed little, because the repairs still start every fanout tree with
``buf_1``. The speed script balanced the 32-bit increments: ``u_hist`` went from -4.99 to -0.53 ns and
``u_sequencer`` left the list, for 2.3% more cell area. We keep it.

The worst path of t8 was 8 logic cells deep and still missed by 2.69 ns, because setup repair had put
51 ``rebuffer`` cells in a row on it::

     1    0.009    0.077    0.232    2.923 ^ rebuffer8751/X (sg13g2_buf_1)
     1    0.003    0.038    0.130    3.053 ^ rebuffer8750/X (sg13g2_buf_1)
     1    0.006    0.053    0.121    3.174 ^ rebuffer8749/X (sg13g2_buf_1)

``repair_timing`` reported -1.39 ns when it stopped, and -2.69 ns was measured after legalization.
Repairing setup alone (without the stock step's hold repair) gave the same -2.69 ns, so the chains come
from setup repair. Removing every rebuffer that drives only another one (322 cells) took the same
database to -1.71 ns::

   worst slack max -2.69
   chained rebuffers: 322
   worst slack max -1.71

Fixes for place-06: ``flow/repair.tcl`` replaces the stock repair step. It repairs setup only,
legalizes, removes the rebuffer chains and runs a second pass that may only resize, swap pins and
clone. ABC uses its speed script.

.. image:: place-05.png
   :width: 480
