fold-02: the fold ECO on the final database of signoff-10
==========================================================

These tries took the fold ECO to release 1.2's final database (the timing ECO's ``6_final.odb`` of run
``signoff-10``, read from that run's build folder) before the whole run. Each ran in a working folder of
its own at 8 threads. The first used a trial threshold of 119, the others the patch's 127; the cone
script and the edit were the same in all five.

The cone
--------

The patched synthesis builds the fold register's D input from four cells. ABC's buffers, which the
floorplan removes, are looked through:

.. code-block:: text

   cone: 4 cells, 6 leaf registers
   cone: _248579_ sg13g2_o21ai_1 B1 _039848_ Y _039850_ A1 _018955_ A2 _083919_
   cone: _248577_ sg13g2_o21ai_1 B1 _083919_ Y _039848_ A1 {u_core_link.result_features\[103\]} A2 {u_core_link.result_features\[104\]}
   cone: _225435_ sg13g2_inv_1 Y _018955_ A u_line_search.folded
   cone: _165312_ sg13g2_nor3_1 A {u_line_search.state\[0\]} B {u_line_search.state\[2\]} C {u_line_search.state\[1\]} Y _083919_

In the release's database five cells drive only that pin (``_247688_`` nor4, ``_247689_`` nand3,
``_247691_`` a21oi, ``_247694_`` nand2 and ``_247695_`` o21ai), three of them near the width registers
and two beside the fold register. The new cells take their inputs from the same registers (width bits 7
and 8, the state bits and the fold register itself), each on the least loaded net of its tree. They
stand together at the middle of the old cells, (781.9 to 790.1, 597.2) um, after 33 fill cells there are
taken out.

The route
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Try
     - Route
     - Result
   * - t1
     - Trunk rule taken off every net for the route and put back after (threshold 119)
     - 0 violations after 4 iterations, 11 min 30 s. The frozen check counts 627 nets routed again: the
       router wrote all 601 trunk nets back as tapered along their whole length, shapes unchanged
   * - t2
     - As t1, each trunk net's own wire put back where the router left its shapes unchanged
     - 0 violations, 9 min 51 s; 595 trunk nets put back, 6 routed again far from the cone, at their own
       router faults (below), with 3 ordinary neighbours; 32 nets routed again
   * - t3
     - Every other net held (``flow/hold.tcl``), the router's pin access in the same session
     - Signal 11 in ``dbITerm::setAccessPoint`` writing back access points, after the route ended with
       2 shorts of ``res_features[69]``, held, over a new cell's pin on Metal2
   * - t4
     - As t3, with ``pin_access`` run before the nets were held, and the net over the new cells routed
       again
     - The router read the nets as they were before they were held and found 549 violations on the
       whole die, 485 of them the trunk rule on Metal4 and Metal5; stopped
   * - t5
     - Edit, global route and ``pin_access`` in one session (``flow/eco_fold.tcl``), the route with every
       other net held in a second (``flow/eco_fold_route.tcl``)
     - 17, 3, 2, 0 violations in four iterations; 88,238 held nets restored unchanged; no antenna
       violation; 4 min 51 s and 2 min 29 s

The router's own faults on the unchanged database are what every unheld try ran into. With the trunk
rule on, it reads 148 spacing faults on Metal4 and 337 on Metal5 at the trunk nets' via stacks, which it
drew under the default rule near their pins (run ``layers-03``). With the rule off, ``drt::check_drc``
still reads 65 faults, 12 of them on Metal4 on single nets (``clknet_split_0``, ``clknet_split_3`` and
leaf nets among them), and the router routes those nets again wherever they are. Sign-off's DRC and
routing checks pass the same database, so these are faults of the router's view, and holding every net
but the touched ones keeps it away from them.

The frozen check, with the fold configuration's ``[frozen]`` table and goals, on t5's database before the
final report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 164 s
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           note: placement: frozen.except allows 5 changes
   figures: cells_added=4 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=24

The 24 nets are the 19 that lost their wires (the nets of the new and old cells and
``res_features[69]``, which ran over a new cell on Metal2) and the five nets of the old cells that the
ECO removes. Run ``signoff-11`` takes t5's scripts from a clean checkout.

.. figure:: fold-02.png

   The new cells (green) on t5's database, with 12 um round them; the fold register is 45 um
   north-east of the window.
