grade-01: clock leaf nets kept off Metal4 and Metal5
====================================================

The grade wants the clock trunk on Metal4 and Metal5 and the leaf nets below. The global router has
only two layer ranges, one for signals and one for clock nets that reach no register pin, so
``set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5`` keeps the trunk up but lets every
leaf net use the signal range. In the global route of run ``signoff-03``, 128 of the 1,623 leaf nets
had guides on Metal4 or Metal5, and after detailed routing 88 had wires there.

We tried two ways of giving the leaf nets a range of their own, in scratch sessions on the global
route database of ``base``. The first narrowed the signal range to Metal2-Metal3 and rerouted the
leaf nets incrementally. The router reroutes a dirty net only when one of its pins has changed
gcell, so each leaf driver was moved by two gcells and back, with one incremental pass each way. The
incremental passes kept each net's old layer range, and the leaf nets on Metal4 or above went from
133 to 287, so this was dropped. The second routes the leaf nets again as a net list of their own
(``grt::add_net_to_route``) with both ranges at Metal2-Metal3. The router then keeps the guides of
every other net and replaces those of the leaf nets, and no leaf guide is left above Metal3. That is
``flow/clock_route.tcl``, read after global routing.

Variant ``hgrade`` ran the global-route stage on the clock-tree database of ``base`` with that script
as ``POST_GLOBAL_ROUTE_TCL``, on 3 threads (776 s). The grade check on its database gives::

   PASS trunk_guides 608 of 608 trunk nets with guides, 186142 um on Metal4 and Metal5, 62129 um below, 0 nets below Metal4 away from their pins, 6 nets without Metal4 or Metal5
   PASS leaf_guides 1623 of 1623 leaf nets with guides, 0 on Metal4 or above

Timing was measured on each written database in a fresh session, from its guides.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At global route
     - ``base``
     - ``hgrade``
   * - Leaf nets with guides on Metal4 or above
     - 128
     - 0
   * - Trunk guides on Metal4 and Metal5 (um)
     - 186,142
     - 186,142
   * - Overflow, whole design / leaf pass
     - 0 / none
     - 0 / 0
   * - Setup WNS / TNS (ns)
     - -0.06 / -0.18
     - -0.07 / -0.24
   * - Hold WNS / TNS (ns)
     - -0.02 / -0.02
     - -0.16 / -0.34

The leaf pass sees only the leaf nets, so its overflow of 0 does not cover the Metal2 and Metal3
tracks that the signals already use (52% and 54% in the main pass). Timing repair at global route
runs before the leaf pass and so repaired hold on the old leaf routes. The worst hold path is now
``u_cordic.phase_bin[7]`` to ``u_hist.u_phase_update.source_1[0]`` at -0.163 ns in the slow corner,
with 1.3 ns between launch and capture clock.

Detailed routing of ``hgrade`` has not been run, so the routed layers are unchecked. The detailed
router may still leave the guides' layers. The routed trunk of ``base`` has 12 nets with short Metal3
pieces (0.6 to 8.4 um) more than 5 um from any pin, which the grade counts as away from the pins,
although a gcell here is 7.2 um wide. The leaf pass does not change the trunk nets.
