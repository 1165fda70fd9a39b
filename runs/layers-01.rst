layers-01: clock nets on the wrong layers routed again after the route step
==========================================================================

The own grade check was run on the route step's database of ``signoff-07`` (``base/6_final.odb``, before
the ECO) for the first time. The clock layers fail there already, so the ECO was not their only cause:

.. code-block:: text

   FAIL trunk_layers 604 of 604 trunk nets with wires, 139695 um on Metal4 and Metal5, 5350 um below,
        20 nets below Metal4 away from their pins (ring_clk clknet_0_u_phase_stat.gclk ...)
   FAIL leaf_layers 1636 of 1636 leaf nets with wires, 13 on Metal4 or above (clknet_leaf_67_ring_clk ...)

Each piece was listed with its layer, length, the nearest pin and whether a guide of its net covers it.
Every one of them lies outside its net's guides, so the detailed router left its guides there.

- The 13 leaf nets carry pieces of 0.7 to 43 um on Metal4, most of them beside a register clock pin in
  the dense parts of the ring fitter, the phase statistics unit, the line search and the FFT, and two
  on SRAM clock nets. Their guides are on Metal2 and Metal3 alone (the leaf pass of ``grade-01``). That
  pass does not see the signals' use of those layers, which is the likely reason the router found no
  room inside them.
- The 20 trunk nets carry pieces of 0.4 to 39 um on Metal3 and one on Metal2. On eight nets they run
  5.2 to 8.4 um from a tree buffer's pin before the via up to Metal4, just past the check's 5 um reach.
  On the other twelve they lie 12 to 555 um from any pin, where the trunk dips under a crossing:
  ``ring_clk`` six times along y = 339.5 um, and a 39 um piece of ``clknet_4_12__leaf_u_ring_fit.gclk``.

The check's 5 um reach stays as it is. The fix routes those nets again by themselves, in a session of
their own after the detailed route (``flow/clock_layers.tcl``). Every other net is held as fixed
wiring for the router (``flow/hold.tcl``). Leaf nets are routed up to Metal3 only. Trunk nets are
routed with Metal1 to Metal3 blocked everywhere except within 3 um of their own pins, so a trunk piece
below Metal4 can only be pin access. A pass is kept only if it ends with no open net, no router or
antenna violation and no net still on the wrong layers.

Two tool faults came up on the way, and each has its workaround in the scripts.

- The router's write-back drops the wire of every net that it did not route, special nets included:
  in the first leaf pass all 88,077 held nets lost their wires (``FLW-0001 88077 of 88077 held nets
  changed under the router``). The held nets now take their wires again from the database file that
  the session read, by ``dbWire append``, and every one must match its pins and shapes as held.
- With most nets special, the router's own pin access wrote access points that it then could not find
  (``DRT-0300 Preferred access point is not found``). The passes route with ``-no_pin_access`` on the
  route step's access points.

On the route step's database of ``signoff-07`` (``5_2_route.odb``), at 3 and 4 threads:

.. code-block:: text

   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers
   Hold: 88077 held nets restored unchanged from .../route.odb
   Clock layers: Metal1 to Metal3 blocked in 400 bands round 107 pin windows
   Clock layers: 20 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers
   Hold: 88070 held nets restored unchanged from .../route.odb

.. list-table:: Own grade check on the route step's database of ``signoff-07``
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - As routed
     - After both passes
   * - Trunk wire below Metal4
     - 5,350 um, 20 nets away from their pins
     - 4,974 um, all within 5 um of a pin
   * - Trunk wire on Metal4 and Metal5
     - 139,695 um
     - 140,134 um
   * - Leaf nets on Metal4 or above
     - 13 of 1,636
     - 0 of 1,636
   * - Verdict
     - 2 failed
     - 0 failed (``grade_check: 0 failed``)

Each pass took about two minutes, most of it reading and holding the nets. The passes now run inside
the route step (``flow-route``) and again on the ECO's database before its final report, where they
find nothing to do unless the ECO routed a clock net again. Timing, DRC and LVS were not run on this
database. The whole flow with the passes is run ``signoff-08``.
