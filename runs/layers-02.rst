layers-02: why the clock layer passes left spacing faults, and the passes with the wire patches held
=====================================================================================================

Run ``signoff-08`` failed the command's routing check with 6 spacing faults, each between a clock net
that a clock layer pass had routed after the ECO and a neighbour that the pass held as special wiring
(``flow/clock_layers.tcl``, ``flow/hold.tcl``). The router had reported none of them. This run finds
the cause on the databases of ``signoff-09`` and judges the fix there, before any whole run. Each
variant was built in a working folder of its own from a copy of a ``signoff-09`` database, with
3 threads; the command's checks ran with ``--only`` and an ``--out`` of their own.

Cause
-----

``x1``: the route step's database of ``signoff-09`` (``5_2_route.odb``, after the route step's passes).
The command's routing check gives the one Metal2 fault already seen in ``layers-01``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1021 s
         fail rules/Metal_Spacing/Metal2: 1 ...: clknet_leaf_20_u_ring_fit.gclk and u_ring_fit.low_bin[4] at 335.040 360.125 um

Its box is 334.94 to 335.14 by 360.04 to 360.21 um. The clock net's Metal2 wire ends at y = 360.04 um;
the wire walk of ``low_bin[4]`` (``dbWirePathItr``, which ``flow/hold.tcl`` uses) gives its Via1 and Via2
stack at (335.04, 360.78) um with the Metal2 pad from y = 360.635 um, 0.595 um away. A plain
measurement of the gaps between the clock nets and every other wire, from that walk
(``flow/spacing_check.tcl``, written for this run), reads 0 faults on all 2,240 clock nets.

The DEF of the same database shows what the walk leaves out: the router stores, in the wire of a net,
rectangles that mend the minimum area (0.144 um² on Metal2 to Metal5) of a via pad in a stack. At the
stack of ``clknet_0_clk_trunk_band_regs`` at (885.6, 746.34) um, one of the Metal4 faults of
``signoff-08``, they read:

.. code-block:: text

   NEW Metal4 TAPER ( 885600 746340 ) RECT ( -100 -570 100 0 )
   NEW Metal3 TAPER ( 885600 746340 ) RECT ( -570 -100 0 100 )
   NEW Metal2 TAPER ( 885600 746340 ) RECT ( -100 -570 100 0 )

A patch of 0.57 um below the via reaches y = 745.77 um there, and y = 360.21 um at ``low_bin[4]``: the
faults' boxes end exactly on them. The held nets were copied without their patches, so the router
routed beside shapes that it did not see. The database has 160,203 such patches on 61,952 nets.
Tcl has no reader for them (``dbWireShapeItr`` is not wrapped, and ``dbWireDecoder getRect`` needs
output arguments), so ``::amc::def_patches`` reads them from a DEF of the database.

``x2``: the ECO's database of ``signoff-09`` (``base_eco/6_1_fill.odb``), with the passes as they
stood (commit ``970cd09``). They found and kept the same nets as in ``signoff-08`` (13 leaf, 44 trunk,
0 open, 0 router and 0 antenna violations), and the command's routing check gave the same 6 faults:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 841 s
         fail rules/Metal_Spacing/Metal2: 2 ...: _007800_ and clknet_leaf_113_u_fft.g_stage[2].u_butterfly.pipe_clk at 2081.760 1085.885 um,
              clknet_leaf_24_u_cordic.gclk and net12430 at 1394.400 737.285 um
         fail rules/Metal_Spacing/Metal4: 4 ...: clknet_0_clk_trunk_band_regs and clknet_4_6_0_clk_trunk_band_regs at 885.600 745.735 um,
              clknet_4_1__leaf_ring_clk and net8243 at 968.160 480.712 um, clknet_5_5__leaf_clk_trunk_band_regs and net13173 at 843.170 320.275 um and 1 more

The spacing check on ``x2``'s clock nets read 0 faults without the patches and 10 with them: the 6
faults of the command at the same places, and 4 places where a trunk net keeps the layer's spacing
(0.328 to 0.389 um) but not the trunk rule's double spacing of 0.42 um. The command holds nets with a
non-default rule to the layer's spacing (its note says so), so only the first 6 are its faults.

Fix
---

``x4`` (commit ``52322b7``): the passes hold each net with its patches, and a pass is kept only if the
spacing check, patches included and with the trunk rule's spacing, finds no fault between the pass's
nets and any other wire (besides no open net and no router or antenna violation, as before). On the
same ECO database:

.. code-block:: text

   Patches: 160203 wire patches on 61952 nets read from build/exp/x4/clock_layers_leaf.def
   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   Clock layers: Metal1 to Metal3 blocked in 923 bands round 223 pin windows
   Clock layers: 44 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 still on the wrong layers
   PASS  routing      6 of 6 items passed, 542 s

The script of ``x4`` also had a trial option (``LAYERS_NEAR_UM``, off in ``x4``) that ``52322b7`` no
longer has; the two run the same commands with it off. A later commit moved the spacing check's via
boxes into one procedure; on ``x2`` it gives the same 10 faults line for line.

.. list-table:: The ECO database of ``signoff-09`` after the passes after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``x2``, patches not held
     - ``x4``, patches held
   * - Nets routed again, leaf and trunk
     - 13 and 44, each in one pass
     - 13 and 44, each in one pass
   * - Command's routing check
     - FAIL, 6 spacing faults
     - PASS, 6 of 6 items
   * - Own spacing check, all clock nets, patches read
     - 10 faults: the command's 6, and 4 trunk-rule spacing misses (3 of them already in the ECO's routing)
     - 3 faults: the ECO's 3 trunk-rule spacing misses, none on the passes' nets
   * - Own grade check, trunk and leaf layers
     - not run
     - PASS: 0 trunk nets below Metal4 away from their pins (4,743 um below, near pins), 0 of 1,636 leaf nets on Metal4 or above

The grade line on ``x4`` (``make own-grade`` on its ``6_final.odb``, made by ``do-6_report do-gds``):

.. code-block:: text

   PASS trunk_layers 601 of 601 trunk nets with wires, 140820 um on Metal4 and Metal5, 4743 um below, 0 nets below Metal4 away from their pins, 20 nets without Metal4 or Metal5
   PASS leaf_layers 1636 of 1636 leaf nets with wires, 0 on Metal4 or above

The command's other layout and timing checks on ``x4`` (``--only`` structure, placement, macros, grid,
routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) all passed: setup +0.051 ns, hold +0.017 ns, port skew 0.360 ns, LVS 11 of 11, IR 0.0505%.
Its DRC was started but stopped unfinished after an hour, to leave the machine to the DRC of
``signoff-09``; DRC and the function checks were not run on ``x4``.

Not kept
--------

``x3``: the nets within 2 um of a pass's nets (3,014 in the leaf pass) left as ordinary wiring, so that
the router would see them as it sees any routed net. The leaf pass stopped at once with ``DRT-0155``
(``Guide in net _001142_ uses layer Metal4 (8) that is outside the allowed routing range``), because
those nets keep their guides on Metal4 and Metal5 while the leaf pass routes on Metal2 and Metal3 only.

Trunk spacing without the passes
--------------------------------

The spacing check on the final database of ``signoff-09`` (the ECO's own routing, no passes after it)
finds 3 places where a trunk net keeps the layer's spacing but not the trunk rule's, all on Metal4 at
0.328 um against 0.42 um: ``clknet_4_3__leaf_ring_clk`` beside ``_033734_``,
``clknet_6_28__leaf_u_fft.g_stage[2].u_butterfly.pipe_clk`` beside ``net5657`` and
``clknet_5_17_0_u_fft.g_stage[2].u_butterfly.pipe_clk`` beside ``_108531_``. The own grade check reads
the rule's assignment and the layers, not the spacing, so it does not see them; they are listed in the
README as open.

The check itself
----------------

``flow/spacing_check.tcl`` with ``SPACING_DAMAGE=1`` adds to the first clock net a Metal3 box 0.1 um
below another net's Metal3 wire. On ``x1`` it reported that one fault (``clknet_split_4 _000088_ Metal3
gap 0.100 um, needs 0.210 um``) and exited 1. On ``x2`` it reported the command's 6 faults once the
patches were read. It measures wires, patches, special wires and vias only; pins, obstructions, cut
layers and end-of-line rules are not in it.
