Kiviuq-AMC clock tree
=====================

The core clock enters at the foot of the spine, the 40 um gap between the west and east macros that runs
from the south edge to the north edge. Two buffers of our own carry it into the main band: a root buffer
next to the ``clk`` pin and a head buffer in the middle of the band, on the spine, joined by a wire up the
spine. The tree builder then grows the rest of the tree from the head's net. ``flow/trunk.tcl`` places
the two buffers, and ``flow/clock.tcl`` finishes the tree after the builder has run.

Layers and rules
----------------

Every clock net that reaches no register or SRAM directly is trunk: the spine, the upper levels of the
tree and the nets into the clock gates. Trunk nets get the rule ``clock_trunk``, twice the default width
and spacing on Metal4 and Metal5 and the default rule below. The floorplan step makes the rule
(``flow/grade.tcl``), and the tree step assigns it. The global router keeps the trunk on Metal4 and
Metal5. Leaf nets, which drive the registers, use the default rule, and after the signals have their
global routes they are routed again on their own on Metal2 and Metal3. The grade check reads both back
from the route step's database and from the final one.

The detailed router still leaves a few clock nets off their guides where the layers are crowded: on the
routed database of ``signoff-07`` 13 leaf nets had wire on Metal4 and 20 trunk nets had Metal3 pieces
away from their pins. After the detailed route, and again after each of the ECO's two rounds, which
both route every clock net again, ``flow/clock_layers.tcl`` routes those nets again by themselves with
every other net held (run ``eco-11`` gives the second round's passes). Leaf
nets may then use Metal3 at most, and trunk nets may use Metal1 to Metal3 only within 3 um of their own
pins. A pass is kept only if it leaves no open net and no router or antenna fault, and a pass that is not
kept leaves its faulty nets out of the next (runs ``layers-01`` and ``eco-08``). Once only such nets
remain, the first of them is tried again alone with the next step of a ladder, one step a pass, since
the router repeats itself on the same input: (1) pin windows of 4.5 um, inside the grade check's reach
of 5 um, with the trunk nets whose wire lies within 2 um of the net's wire below Metal4 routed again with
it; (2) a new global route of the net alone, with the lower layers blocked and every other net held; (3)
both. A leaf net gets one try alone, and a pass of a kind runs at most twelve times. In ``signoff-17``
the passes without the ladder repeated the same input and left one trunk net below Metal4 on each
database: at the route step ``clknet_5_5_0_clk_trunk_band_regs``, whose only way across two held trunk
nets' Metal4 wires lay below Metal4, and after the ECO ``clknet_4_6_0_u_accum.gclk``, whose global route
round an SRAM came down to Metal4 0.17 um from the SRAM's shapes. On copies of those databases step 1
mends the first and step 2 the second, and the grade check passes on both (run ``layers-04``). A trunk
net's gap to an ordinary signal net does not stop a trunk pass, because the spacing pass that follows
routes that net again. Each pass is a session of its own, and make starts the next while the last one
names it. In ``signoff-19`` the route step's trunk passes needed step 1 for one net, the first ECO
round's step 2 for one net, and the second round's one pass, and the grade check passes on the route
step's and the final database. In ``signoff-08`` the
passes mended 13 leaf and 20 trunk nets after the route step and 13 and 44 after the ECO, each in one
pass. The router reads the held nets as special wiring, and the first passes copied their wires and vias but not the patches that the router
adds at via pads to meet the minimum area. In ``signoff-08`` it then routed beside 6 of those patches
too closely, which the sign-off command's routing check found and the router did not report. The
passes now hold the patches too (read from a DEF of the database), and a pass is kept only if
``flow/spacing.tcl`` finds no gap below the layer's spacing, or below the trunk rule's double spacing
where a trunk net is involved, between the pass's nets and any other wire (run ``layers-02``). Run
``signoff-09`` was made without the passes after the ECO, so its final database kept the ECO's clock
routing and failed the grade check; ``signoff-10`` was made with them.

Trunk spacing
-------------

On the final database of ``signoff-09`` the spacing check found 3 gaps of 0.328 um on Metal4 between a
trunk net and an ordinary net, against the rule's 0.42 um, and 2 of them on the route step's database
too (run ``layers-03``). All three are at a buffer pin of the trunk net (two drivers, one load), where the
trunk comes down from Metal5 to the buffer's Metal1 pin through a stack of vias, and the Metal4 patch that the router adds below that
stack for minimum area faces the end of the other net's Metal4 wire corner to corner. The DEF writes
every shape of such a stack with ``TAPER``: within a few tracks of a pin, the detailed router draws a
net with a non-default rule under the default rule, and its checker then holds those shapes to the
layer's spacing only. ``detailed_route`` has no setting in this build to stop the tapering.

After the clock layer passes, at the route step and after the ECO, a spacing pass
(``flow/clock_layers.tcl``) routes again every ordinary net that faces a trunk net closer than the rule
allows. The trunk nets are held as fixed shapes, from which the router keeps only the layer's spacing,
so each trunk shape on Metal4 or Metal5 within 2 um of the area of a net to be routed gets a routing
obstruction that is wider than it by the rule's spacing less the layer's (0.21 um). With obstructions
only at the gaps, one of the three nets was routed past the same trunk 5 um further on at 0.280 um;
with them round every nearby trunk shape (430 on that database) the three nets were routed with no
gap, no router violation and no antenna violation (``layers-03``). The pass is kept only then, like the
others, and is not tried again if not kept, since the router repeats itself. The own check
``own-trunk-spacing`` measures every trunk net on the final database, and ``own-trunk-spacing-routed``
on the route step's. In ``signoff-10`` the pass routed 2 nets again after the route step and 1 after the ECO,
each kept at its first try, and both checks found no gap; the passes after the ECO routed 13 leaf and 44
trunk nets again, and the grade check passes on both databases.

Clock gates
-----------

The 17 unit clock gates have one drive strength. Left next to their enable logic, a gate drove a long wire
to the root of its branch, at 0.61 ns of slew against the grade's 0.4 ns on clock nets (run ``cts-01``).
Each gate is therefore moved to the centre of the registers that it clocks before the tree is built, and
the root buffer of its branch is moved next to the gate afterwards. The enable, a register output, then
has a long wire instead, which timing repair buffers.

The builder hangs more than 8 loads on some branch nets, against the kit's fanout limit of 8, and such
nets are split into groups of at most 8 behind buffers of their own.

Registers on upper levels
-------------------------

Where a cluster holds a single register, the builder connects that register straight to the net above
the leaf buffers. The register then sees the long wire of an upper level and arrives one stage early. The
placement of ``signoff-03`` had 13 such registers on 12 nets. Sign-off's clock check failed on one of them,
``u_fft.u_stage1.wait_valid[0]``, which hung 330 um from its driver on the level-5 net
``clknet_5_15_0_clk_trunk_band_regs`` beside four leaf buffers, at 304.8 ps of slew at the typical corner
against 150 ps. Such a net also counted as a leaf and missed the trunk rule, which now covers 620 nets instead of 608.

After the tree is built, every register or latch clock pin on a net that also drives tree cells is moved
to a leaf net. It joins the nearest sibling leaf net that has fewer than 8 loads and a driver within
100 um, or else it gets a leaf buffer of its own on the same upper net. That buffer stands on the way from
the upper net's driver to the pin, at most 100 um from the pin, as in a cluster of the builder. The flow
prints each pin that it moves. The two obvious places were tried first. A buffer at the pin left the long
wire on the upper net, and that register became the latest of the tree (run ``cts-07``). A buffer at the
driver left 149.6 ps at typical on the pin before routing (run ``cts-08``), where routing adds about as
much again.

.. list-table:: Tree step on the placement of ``signoff-03``, placement parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``cts-06``)
     - After (``cts-09``)
   * - Registers on upper-level nets
     - 13 on 12 nets
     - none (12 leaf buffers added, one pin joined a sibling leaf)
   * - Worst register clock slew, typical
     - 396.4 ps (``u_fft.g_stage[3].u_butterfly.out_valid``), 6 pins over 150 ps
     - 39.5 ps
   * - Worst clock sink slew, slow
     - 416.4 ps, over the grade's 0.4 ns
     - 317.6 ps (SRAM clock pin of ``u_fft.u_delay128``)
   * - ``clk`` insertion delay, slow
     - 2.418 to 3.477 ns, skew 1.059 ns (14.5%)
     - 2.534 to 3.475 ns, skew 0.941 ns (12.9%)
   * - ``clk`` insertion delay, fast
     - 1.271 to 1.840 ns, skew 0.569 ns
     - 1.316 to 1.850 ns, skew 0.533 ns
   * - ``clk`` insertion delay, typical
     - 1.607 to 2.300 ns, skew 0.693 ns
     - 1.673 to 2.306 ns, skew 0.633 ns
   * - Setup and hold before repair
     - -0.74 ns, -1.25 ns
     - -0.74 ns, -1.21 ns
   * - Setup and hold after repair
     - +0.016 ns, +0.030 ns (882 hold buffers)
     - +0.016 ns, +0.030 ns (879 hold buffers)

The SRAM clock pins keep up to 317.6 ps at slow and 302.5 ps at typical before routing, because each SRAM
buffer drives a long wire from the tree net above its read registers. Sign-off's 150 ps applies to
register clock pins only, and these pins stay inside the grade's 0.4 ns.

Insertion delay and skew
------------------------

The builder balances the gated branches and the free-running register tree against each other. Once all
trees are built, it times the clock network, takes the latest mean sink arrival of any branch as the
target, and puts a chain of ``sg13g2_buf_16`` delay buffers (``delaybuf_*``) in front of every other
branch to reach it. In ``signoff-03`` it inserted 54 of them. The reference branches were the three large
gated branches ``u_cordic.gclk``, ``u_phase_stat.gclk`` and ``u_fft.g_stage[2].u_butterfly.pipe_clk``,
whose 865 to 1,743 registers need 9 to 11 cells from the head buffer. They got no delay buffers,
except two on part of ``u_phase_stat.gclk``. The free-running register tree,
with 1,190 registers and six to seven levels, got the longest chain at its root, 12 buffers between
``clk_trunk_head`` and ``clkbuf_regs_0_clk`` (1.36 ns at slow). The gated branches got shorter
chains on the upper levels above their gates, shared between gates where their needs overlap.

The balance does not hold once the tree is timed with its wires. The reference branches end up the
earliest, and the means of the padded ones lie 0.2 to 1.0 ns later in ``signoff-03``. Part of the cause
is the builder's wire estimate: the platform gives clock wires 2.49 ohm/um, a thin lower-layer wire,
while the trunk runs on double-width Metal4 and Metal5. The reference branches, whose latency is mostly
long trunk wire to their gates, were estimated 0.8 to 0.9 ns slower than their global routes, and the
register tree, whose latency is mostly the delay chain and its own cells, only 0.7 ns slower, so the
chain at its root came out too long (run ``chains-01``). The tree is now built with clock wires estimated
as Metal4 (``flow/trunk.tcl``). On the same placement that took the builder from 48 to 41 delay buffers
and the root chain from 12 to 10, and the register tree's lead over the gated branches at global route
from about 1.07 ns to 0.55 to 0.70 ns (``chains-01``, T3 and T4). The rest of the lead is still there
after routing. On the extracted database of ``eco-06`` the 1,190 free-running registers came 0.46 ns
after the mean of the 10,330 gated ones, and the west port registers 0.501 ns after the mean of all
registers, against the port skew limit of 0.5 ns.

The timing ECO therefore trims the root chain to the extracted arrivals (``flow/eco.tcl``). It takes out
the fewest buffers from the chain's head end that bring every port register of ``clk`` within 0.35 ns
of the mean at slow, or the number that gives the least skew. Each buffer is worth about 0.1 ns. On the
routed database of ``signoff-06`` it took out 3 of the 12, which brought the port skew to 0.359 ns, now
set by the late gated port registers of ``u_hist`` (run ``eco-07``). Taking out more would lower the
mean and move those registers further from it, and it would cost hold at fast on the paths from the
register tree into the gated branches: with 4 buffers zeroed, 102 endpoints missed hold by up to 0.10 ns before repair. The tree step
cannot do this itself, since its placement estimates misjudge the gated branches' wires.

.. list-table:: ``clk`` arrival by branch, slow corner, ``signoff-03`` database with sign-off's extraction
   :header-rows: 1
   :widths: 40 12 24 24

   * - Branch
     - Delay buffers
     - Mean arrival (ns)
     - Range (ns)
   * - ``u_cordic.gclk``
     - 0
     - 2.148
     - 2.043 to 2.418
   * - ``u_phase_stat.gclk``
     - 2
     - 2.193
     - 2.055 to 2.271
   * - ``u_fft.g_stage[2].u_butterfly.pipe_clk``
     - 0
     - 2.291
     - 2.177 to 2.508
   * - ``u_accum.gclk``, FFT delay lines of stages 2 to 5, ``u_cordic.history_clk``
     - 7 to 9
     - 2.512 to 2.727
     - 2.499 to 2.734
   * - ``u_ring_fit.gclk``, ``u_line_search.gclk``
     - 9
     - 2.860 to 2.862
     - 2.842 to 2.890
   * - SRAM clock pins
     - 12 to 14
     - 2.638
     - 2.573 to 2.716
   * - ``u_window.gclk``, ``u_spectral.gclk``, ``u_hist.gclk``
     - 11 to 12
     - 2.980 to 3.143
     - 2.962 to 3.163
   * - Free-running registers
     - 12
     - 2.993
     - 2.835 to 3.257
   * - ``u_tree.gclk``, FFT delay lines of stages 6 and 7
     - 14 to 15
     - 3.150 to 3.199
     - 3.142 to 3.201

With that extraction our measurement reads 2.043 to 3.257 ns at slow, a skew of 1.214 ns (16.6% of the
period), and 0.926 to 1.544 ns at fast. The earliest sink, ``u_cordic.scale[9]``, is one of the registers
that hung on an upper level. The latest, ``u_fft.u_delay64.b_rdata[9]``, is an SRAM read register at the
end of the free-running tree. The figure of 2.42 to 3.47 ns for ``signoff-03`` comes from placement
parasitics on the routed database.

The spread does not set the worst setup path of ``signoff-03``, from ``u_tree.u_table.rdata[13]`` to
``u_tree.walk_addr[0]`` at -0.141 ns. Both ends are on the free-running tree, the 12 delay buffers lie on
the common part of the two clock paths, and the reconvergence credit of 0.367 ns returns their derate. The
capture clock arrives 57 ps earlier than the launch clock after that credit. The spread does set the
worst hold path, from the gated ``u_ring_fit.radii[8]`` to the free-running ``u_core_link.res_radii[8]``,
whose capture clock is 0.25 ns later at fast. Hold repair pads it to +0.019 ns. It also sets the recovery
paths from the reset register ``u_core_reset.held`` on the late free-running tree to the earlier
``u_ring_fit`` registers, with 0.23 ns of slack, and at the tree step the enable path of the ``u_hist``
gate. The ECO's trim of the root chain (above) brings the register tree about 0.3 ns closer to the gated branches. It moves hold and
setup in opposite directions on these crossings, which the ECO's hold repair then makes up.

Transitions on the clock network
--------------------------------

The grade's clock transition limit of 0.4 ns holds on every pin of the clock network, the inputs of the
tree's own buffers as well as the sinks. Every buffer that the builder places is an ``sg13g2_buf_16``, so
a net whose wire is long still has no stronger driver to take. On the route step's database of run
``signoff-20`` one net is over the limit at the slow corner: ``clknet_6_8__leaf_u_fft.g_stage[2].u_butterfly.pipe_clk``,
whose driver stands about 200 um from its four loads, leaf buffers that are ``sg13g2_buf_16`` too
(16 fF of input each). Its loads read 0.440 to 0.448 ns with sign-off's extraction. No other clock net
has a load pin above 0.30 ns there.

The timing ECO therefore eases each clock net with a load pin above the limit less 0.05 ns
(``flow/eco.tcl``, ``ECO_CLOCK_SLEW_MARGIN``), before its repairs: a driver smaller than
``sg13g2_buf_16`` becomes one, and under an ``sg13g2_buf_16`` the tree buffers among the net's loads go
down one drive, back again where their own net would then go over. The step times each change with the
extraction's wires, since only the cells change, and repeats up to four times. In the first round of
``signoff-20`` it took the four leaf buffers to ``sg13g2_buf_8`` (0.370 ns) and then to
``sg13g2_buf_4`` (0.326 ns), with their own nets at 0.084 to 0.101 ns. The second round found no clock
net above 0.35 ns (worst 0.3125 ns on the first round's extraction) and changed nothing. The setup and
hold repairs that follow in each round take the new arrivals into account. The weaker leaf buffers give
their registers slower edges: the worst register clock pin at typical is now one of theirs,
``u_fft.g_stage[7].u_butterfly.out_data[0]`` at 67.1 ps against sign-off's 150 ps (40.2 ps in
``signoff-19``). On the final database of ``signoff-20`` the worst pin of the clock network reads
312.5 ps at the slow corner, on the same net.

The sign-off command's electrical check does not judge these pins: OpenROAD's timer, asked for the
violators of ``report_check_types -max_slew`` with the constraints' ``set_max_transition -clock_path 0.4``,
lists none on the route step's database, where ``clkbuf_leaf_10_u_fft.g_stage[2].u_butterfly.pipe_clk/A``
reads 0.448 ns. The clock measurement below is therefore what holds the clock network to the limit.

SRAM clocks
-----------

An SRAM's read data needs about 6.1 ns from its clock at the derated slow corner, which leaves its read
register a little over 1 ns. The SRAM clock pins are therefore taken off the tree before it is built, so
that the builder does not balance them against the gates, and each gets a buffer on the free-running tree
three cells above its read registers' clock pins, counted from the head buffer. The buffer stands at the
driver of that tree net and drives the wire to the SRAM itself (run ``cts-05``).

Ring clock
----------

``ring_clk`` has a tree of its own from its pin in the south-east corner, built by the same builder with
the same settings. It is not balanced against the core clock, since the two clocks are asynchronous and
every crossing is synchronized.

Settings
--------

The builder clusters at most 8 sinks within 100 um and places buffers 300 um apart on the upper levels.
With the default 100 um it added 1,000 buffers and about 0.5 ns of delay (run ``cts-01``).

Measurement
-----------

``scripts/clock_measure.tcl`` measures the tree in one session for each of the slow, fast and typical
corners. It reports the insertion delay, the skew and the worst sink slew of each clock. It fails on a
sink over the grade's clock transition limit at any corner and on a register clock pin over sign-off's
150 ps at typical. It holds every pin of the clock network, the tree's own buffer and gate pins among
them, to the grade's clock transition limit, in ``func`` at each corner and in ``shift`` at the slow and
fast corners. The project's own checks also run it on a copy of the final database in which the
register farthest from the head buffer hangs on the head's net, and on a copy in which the buffer that
drives the longest net of leaf buffers is ``sg13g2_buf_1``, and each copy must fail. On the tree of
``cts-08`` the copy failed with 1,172.6 ps at typical on ``u_fft.g_stage[3].u_delay.line[15][24]``.
Without ``MEASURE_SPEF`` it uses placement parasitics, which at slow gave 175 ps on
``u_fft.u_stage1.wait_valid[0]`` against 356 ps routed. With sign-off's extraction of ``signoff-03`` it read the same 304.8 ps as
sign-off and failed.
