layers-03: why trunk nets come closer than their rule's spacing, and the spacing pass
=====================================================================================

The own spacing check (``flow/spacing_check.tcl``) found 3 gaps on the final database of ``signoff-09``
where a trunk net comes closer to another net than the trunk rule's 0.42 um on Metal4. This run reads
the three places, finds why the router leaves them, and judges a fix on copies of ``signoff-09``'s
databases before the whole run. The databases were read from the build folder of ``signoff-09``; each
try ran in a working folder of its own with 8 threads (the pass) or 1 to 4 (the checks), at commit
``93d2eb8`` for the pass and the own check.

The three places
----------------

The check on the final database (all 601 trunk nets) and on the route step's (604 trunk nets):

.. code-block:: text

   final database
   Spacing: FAIL clknet_4_3__leaf_ring_clk _033734_ Metal4 gap 0.328 um, needs 0.420 um, at (947.280, 432.365)
   Spacing: FAIL clknet_6_28__leaf_u_fft.g_stage\[2\].u_butterfly.pipe_clk net5657 Metal4 gap 0.328 um, needs 0.420 um, at (1684.080, 1399.625)
   Spacing: FAIL clknet_5_17_0_u_fft.g_stage\[2\].u_butterfly.pipe_clk _108531_ Metal4 gap 0.328 um, needs 0.420 um, at (1777.680, 809.945)
   route step's database
   Spacing: FAIL clknet_6_28__leaf_u_fft.g_stage\[2\].u_butterfly.pipe_clk net5657 Metal4 gap 0.328 um, needs 0.420 um, at (1684.080, 1399.625)
   Spacing: FAIL clknet_5_17_0_u_fft.g_stage\[2\].u_butterfly.pipe_clk _108531_ Metal4 gap 0.328 um, needs 0.420 um, at (1777.680, 809.945)

So two of the three are the route step's already: the ECO routes every clock net again and the router
draws them the same way. The shapes at the first place, from the wire walk and the DEF of the final
database (coordinates in database units of 1 nm):

.. code-block:: text

   clknet_4_3__leaf_ring_clk (rule clock_trunk), down to the Metal1 pin A of clkbuf_leaf_7_ring_clk
     NEW Metal5 ( 947040 433020 200 ) ( 956780 * 200 )
     NEW Metal1 TAPER ( 947040 433020 ) Via1_XY
     NEW Metal2 TAPER ( 947040 433020 ) Via2_YX
     NEW Metal3 TAPER ( 947040 433020 ) Via3_XY
     NEW Metal4 TAPER ( 947040 433020 ) Via4_YX
     NEW Metal4 TAPER ( 947040 433020 ) RECT ( -100 -570 100 0 )    patch 946940..947140 x 432450..433020
   _033734_ (no rule)
     wire Metal4 947420..947620 x 418220..432280                     its end faces the patch's corner

The trunk comes down from its Metal5 wire to a buffer's pin through a stack of vias, and the router
adds a Metal4 patch of 0.57 um below the stack to meet the minimum area. That patch's lower left corner
and the end of the other net's Metal4 wire are 0.28 um apart across and 0.17 um along, 0.328 um corner to
corner: above the layer's 0.21 um, below the rule's 0.42 um. The other two places are the same figure:
the stacks at the output pins X of the nets' drivers ``clkbuf_6_28__f_...`` at (1684.32, 1400.28) um
and ``clkbuf_5_17_0_...`` at (1777.92, 810.60) um, each with its Metal4 patch written ``TAPER`` and the end
of an ordinary Metal4 wire at its corner.

Why the router leaves them
--------------------------

Every shape of those stacks is written ``TAPER``: 40 of the 68 route lines of
``clknet_4_3__leaf_ring_clk`` are, all at its pins. Within a few tracks of a pin, the detailed router
draws a net with a non-default rule under the default rule, so that it can reach the pin, and its
design rule checker leaves tapered shapes out of the rule's spacing: in OpenROAD's ``FlexGC``
the rule's spacing is applied to a shape only where it is ``!isTapered()``, and the tapering is the
router's setting ``AUTO_TAPER_NDR_NETS``, on by default. ``detailed_route`` has no option for it in this
build (its help lists none, and the Python ``drt.ParamStruct`` has no such field), so the router's setup
cannot change it. The router's logs name no fault there, since to its checker there is none.

The fix: a spacing pass
-----------------------

``flow/clock_layers.tcl`` gains a third kind of pass, ``spacing``, run after the leaf and trunk passes at
the route step and after the ECO. It measures every trunk net against every other wire with
``flow/spacing.tcl``, routes the ordinary net of each gap again with every other net held, and keeps
the result only if it has no open net, no router violation, no antenna violation and no spacing fault.

``t1``: obstructions round the trunk's shapes at each gap only, wider by the rule's spacing less the
layer's (0.21 um). The pass routed the 3 nets again with 0 router and 0 antenna violations, but
``net5657`` went past the same trunk net 5 um further on:

.. code-block:: text

   Clock layers: spacing fault net5657 clknet_6_28__leaf_u_fft.g_stage\[2\].u_butterfly.pipe_clk Metal4 gap 0.280 um, needs 0.420 um, at (1678.800, 1402.095)
   Clock layers: 3 spacing nets routed again, 0 open, 0 router violations, 0 antenna violations, 1 spacing faults, 1 with gaps left: net5657
   Clock layers: the spacing pass is not kept, and 1 nets are left out of the next

A held net is fixed shapes to the router, which then keeps only the layer's spacing from all of it, not
only from the tapered part.

``t2``: an obstruction round every Metal4 and Metal5 shape of a trunk net within 2 um of the area of a
net to be routed again (its guides and pins):

.. code-block:: text

   Clock layers: pass 1, 3 spacing nets facing a trunk net too closely, 3 to route again: _033734_ net5657 _108531_
   Clock layers: 430 obstructions round trunk shapes near the gaps
   Hold: 88255 held nets restored unchanged from .../t2.odb
   Clock layers: 3 spacing nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 spacing faults, 0 with gaps left

The own check on ``t2``'s database, and on a copy with a box put 0.1 um from another net's Metal3 wire
(``make own-trunk-spacing``):

.. code-block:: text

   Spacing: 601 nets checked, 0 faults
   Spacing: damaged copy, a box of clknet_split_4 0.1 um below _000088_ on Metal3
   Spacing: FAIL clknet_split_4 _000088_ Metal3 gap 0.100 um, needs 0.210 um, at (631.680, 1057.410)
   Spacing: 601 nets checked, 1 faults

The pass took about 4 minutes on the whole database. The sign-off command's routing check on ``t2``'s
database (``signoff run --only routing`` with an ``--out`` of its own, 2 threads) passed, 6 of 6 items in
629 s, with its note
that nets with a non-default rule are held to the LEF's spacing. Its other checks were not run on
``t2``: the whole run ``signoff-10`` judges the pass at both steps.

Also seen
---------

- The route step's database also has one gap below the layer's own spacing, between the leaf net
  ``clknet_leaf_20_u_ring_fit.gclk`` and ``u_ring_fit.low_bin[4]`` on Metal2: the end of the clock net's
  wire at y = 360.04 um and the Metal2 patch of the other net's via stack from y = 360.21 um, 0.17 um
  against 0.21 um. It is the fault that the command's routing check found on that database in
  ``layers-02``; the ECO routes the clock net again and the final database does not have it. The own
  checks on the route step's database measure trunk nets only, so they do not see such a gap there.
- 20 trunk nets of ``signoff-09``'s final database have no Metal4 or Metal5 wire at all, and the grade
  check passes them, since each of their lower pieces lies within 5 um of one of their pins. Their list
  comes from ``scripts/trunk_lower.tcl``; the record of the whole run gives the list on its own database.
