eco-08: the ECO with the routed clock network kept
==================================================

Until now the ECO destroyed and routed again every clock net (3,671 nets routed again in
``signoff-07``, 2,237 of them clock nets), because kept clock wires came out open in ``signoff-04``. On
the routed database of ``signoff-07`` none of the 12,258 registers, latches and clock gates and none of
the 2,238 clock drivers moves or changes size in the ECO, and the only clock change is the root-chain
trim (3 buffers out). Every run below took the ECO alone on that database (``base/6_final.odb``) with
that run's extraction, at 4 to 7 threads, as its own variant.

Why kept clock wires came out open
----------------------------------

Two causes were suspected and tried in turn.

- The incremental global route in the ECO's fresh session does not move the route step's guides. A
  probe loaded the routed database, started and ended the incremental global route with nothing
  changed, and compared every net's guides before and after. Not one of the 88,090 nets (85,850 signal,
  604 trunk and 1,636 leaf) had a guide changed.
- The detailed router does change kept wires. The ECO of today with the clock wires kept as ordinary
  wires (variant ``e08k_eco``) routed clean (0 violations), but 200 of the 2,236 kept clock nets came out
  with other wires than they went in with. Sign-off's extraction and routing checks on that database
  (``--only parasitics,routing``) give the faults of ``signoff-04`` again:

.. code-block:: text

   fail opens: 151 of 88261 signal nets open: ring_clk (port ring_clk on Metal2 at 1601.280 0.400 um
     does not reach ANTENNA_78/A), clknet_5_27__leaf_clk_trunk_band_regs (...)
   fail rules/Min_Area/Metal4: 108 ... clk_trunk_spine at 838.560 716.100 um ...
   fail rules/Min_Area/Metal5: 221 ... clknet_0_clk_trunk_band at 1405.440 742.140 um ...

So the opens come from the detailed router, which rips up and routes again parts of kept nets near its
work and leaves them in pieces. Most of the faults are on trunk nets, whose wires carry the double-width
rule. The router's reader takes the layer's default width for every segment that it reads back from the
database (``io::Parser::updateNetRouting`` in the router's source), which would explain why it mends
those nets wrongly, but that was read, not tested. The own grade check on ``e08k_eco`` reads 10,330 um of
trunk wire below Metal4 on 74 nets and 17 leaf nets on Metal4 or above.

Holding the clock nets
----------------------

Wire type FIXED was not tried, since the sign-off command's notes on closing report that it does not
stop this router from moving clock trunks. The ECO instead made every kept clock net special for the
time of its detailed route, with its wires copied as special wires, so that the router would see them as
fixed shapes (``flow/hold.tcl``). Each run below hit a fault of the router.

.. list-table:: Held clock nets in the ECO, on the routed database of ``signoff-07``
   :header-rows: 1
   :widths: 14 40 46

   * - Variant
     - Held
     - Result
   * - ``e08_eco``
     - all 2,236 kept clock nets
     - stopped at 28 to 32 shorts on Metal2, where new cells' pins lie under held clock wires that the
       router may not move
   * - ``e10_eco``
     - 2,075, the 161 clock nets within 2 um of a changed cell below Metal4 routed again
     - routed to 0 violations, then crashed writing back its pin access (signal 11 in
       ``odb::dbITerm::setAccessPoint`` from ``drt::io::Writer::updateDbAccessPoints``)
   * - ``e11_eco``
     - 2,068, the 13 SRAM clock nets routed again as well
     - the same crash
   * - ``e12_eco``
     - 2,068, with ``pin_access`` run before holding and ``detailed_route -no_pin_access``
     - stopped at 367 spacing faults on Metal4 and Metal5. ``pin_access`` had already read the design
       into the router with the clock nets ordinary, so the router did not see them as held

A further fault showed in the clock layer passes of ``layers-01``, where most nets are held: the
router's write-back destroys the wire of every net that it did not route, special nets included. The
passes give each held net its wire again from the database file by ``dbWire append`` and check that it
matches. In the ECO that would also be needed, but the runs above did not get that far.

The way that remains is to work out pin access in one session with every net ordinary and route in a
fresh one with the clock nets held and ``-no_pin_access``, repeated around every antenna round. That was
not tried for lack of time.

What the ECO does now
---------------------

The ECO routes every clock net again, as in ``signoff-07``, and the clock layer passes of
``layers-01`` run on its result before the final report (``flow-eco``). The ECO keeps every register,
latch, SRAM and tree cell at its place and size through its repairs and legalization (dont_touch during
the electrical and setup repair, released for hold repair on the sinks, and FIRM during legalization).
The trim still takes three buffers out of the register tree's root chain, but joins the kept buffer to
the head net only after the incremental global route has started, so that the global router routes that
net again on Metal4 and Metal5. The trim stays in the ECO, since it is decided on the extracted arrivals
(``eco-07``), which the tree step does not have.

On the ECO database of ``signoff-07`` (``base_eco/6_1_fill.odb``) the passes gave:

.. code-block:: text

   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers
   Clock layers: 41 trunk nets routed again, 0 open, 1 router violations, 0 antenna violations, 0 still on the wrong layers
   Clock layers: the trunk pass is not kept, and 1 nets are left out of the next
   Clock layers: 40 trunk nets routed again, 0 open, 1 router violations, 0 antenna violations, 1 still on the wrong layers: ...
   Clock layers: the trunk pass is not kept, and 1 nets are left out of the next
   Clock layers: 39 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 2 still on the wrong layers: clknet_5_5__leaf_clk_trunk_band_regs clknet_leaf_3_clk_trunk_band

The leaf nets that the ECO routed again have guides up to Metal5, which the router refuses above its top
layer (``DRT-0155``), so the leaf pass routes them globally again on Metal2 and Metal3 first. A pass that
is not kept leaves its faulty nets out of the next, and once only those remain they are tried again by
themselves, up to five passes of a kind. With five passes the same database gave:

.. code-block:: text

   Clock layers: 2 trunk nets routed again, 0 open, 2 router violations, 0 antenna violations, 0 still on the wrong layers
   Clock layers: 1 trunk nets routed again, 0 open, 1 router violations, 0 antenna violations, 1 still on the wrong layers: clknet_5_5__leaf_clk_trunk_band_regs

Both nets that stay, ``clknet_5_5__leaf_clk_trunk_band_regs`` and ``clknet_leaf_3_clk_trunk_band``, fail
at one place, 857.5 um by 344.3 um, where they run east on Metal5 along y = 344 um past a short ``VSS``
shape on Metal5 (857.69 to 861.67 um by 343.67 to 344.29 um). The router draws the double-width trunk
at less than its spacing from that shape and cannot mend it. As routed, both nets pass under it on
Metal3, which is what the grade check counts against them. The own grade check on that database:

.. list-table:: Own grade check on the ECO database of ``signoff-07``
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - As the ECO left it
     - After the passes
   * - Trunk nets below Metal4 away from their pins
     - 41 (6,015 um below Metal4 in all)
     - 2 (5,340 um below Metal4 in all, the rest within 5 um of a pin)
   * - Leaf nets on Metal4 or above
     - 13 of 1,636
     - 0 of 1,636

Timing, DRC and LVS were not run on this database. The whole flow with the passes is run
``signoff-08``.
