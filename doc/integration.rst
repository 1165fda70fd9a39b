Kiviuq-AMC integration notes
============================

Kiviuq-AMC is delivered to the chip as one hard block, ``kiviuq_amc``, with its GDS, abstract LEF,
Liberty views at the derated slow and fast corners, final netlist, SPEF and SDC. It sits between the
channelizer and the demodulator's acquisition buffer with its long side running west to east. Samples
enter on the west edge and leave on the east edge at the same height, and everything else (clocks,
resets, the register ring and scan) is on the south edge. The die is a rectangle of 1.6:1, sized from
release 1.0's synthesized area and kept since, and measures 2,412.96 x 1,508.22 um.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its power grid. The chip may
route over the block only on TopMetal2, which is also where its supply straps cross the block.

The views are built from the final database of release 2.1 in run ``signoff-20``, which is signed off
in full: the sign-off command gives SIGNOFF PASS on that database and every own check passes. Setup is
met at +0.01995 ns at the slow corner and hold at +0.073 ns at the fast corner, and the ``clk`` port
registers' clocks lie within 0.324 ns of the mean against the limit of 0.5 ns. Every figure below is
from ``signoff-20`` unless it names another run; those of the views and their reports are read by
``scripts/integration_figures.py``.

Release 2.0 is a new base. It carries spare cells for changes in the metal layers alone (section Spare
cells) and the line search's fold threshold of release 1.3 in its RTL. It keeps release 1.3's outline,
pins, pin order, macro places and power grid, and its abstract LEF is equal to release 1.3's byte for
byte. Its placement, clock tree and routing are new, so every timing figure of the views is new,
and the chip must take all of the views of release 2.0 together. Releases 1.0 to 1.3 were built on the
old base, without spares; release 1.3 (run ``signoff-12``) is the last of them, and the release notes in
the run records give their figures. The README lists every open miss.

What changes for the chip against release 2.0
---------------------------------------------

Release 2.1 holds every pin of the clock network to the grade's 0.4 ns. In release 2.0 the inputs of
four leaf buffers of the FFT's gated pipeline branch read up to 0.4135 ns at the slow corner. The timing
ECO now takes those four buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_4``, and its repairs follow
from there, so the final database, its GDS, netlists and SPEF and the Liberty views are new. The
synthesis, placement, clock tree and routing up to the ECO have the same inputs as release 2.0's, and
the ECO moves no pin, macro or stripe. The chip must take all of the views of release 2.1 together.
The figures that move are in this page: the east samples' worst setup slack is now ``out_frame`` at
0.697 ns (``out_valid`` at 0.743 ns), the west samples' hold margin 0.089 ns, and the ``clk`` insertion
at the fast corner 0.946 to 1.297 ns. The port budgets, clocks, resets, scan ports and chain lengths
are unchanged. The abstract LEF of release 2.1 was not compared with release 2.0's in this run.

What changes for the chip against release 1.3
---------------------------------------------

* Unchanged: the outline, every pin with its layer, size and place, the supply stripes and their feed
  points, the port budgets, clocks, resets, scan ports and chain lengths. Release 2.0's abstract LEF was
  equal to release 1.3's byte for byte (run ``signoff-19``).
* New: the GDS, both netlists, the SPEF, the SDC and the Liberty views. The netlists hold the 2,618
  spare cells, named ``spare_*``, with their tie cells; the spare inputs are tied and their outputs
  unloaded, so they change no function.
* The clock insertion moves: the mean ``clk`` arrival at the registers is 2.274 ns at the slow corner and
  1.034 ns at the fast corner, against 2.279 and 1.047 ns in release 1.3 (run ``signoff-12``), and the
  chip's tree must balance the new views' ``min_clock_tree_path`` and ``max_clock_tree_path`` below.
* Power at the workload is 84.9 mW against 85.0 mW in release 1.3, with 0.024 mW of leakage.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 9 37 14 22

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - West samples
     - west
     - ``in_valid``, ``in_i[11:0]``, ``in_q[11:0]``, ``in_sync``
     - ``clk``
     - 2.9 ns input delay
   * - East samples
     - east
     - ``out_valid``, ``out_i[11:0]``, ``out_q[11:0]``, ``out_sync``, ``out_frame``
     - ``clk``
     - 3.3 ns output delay
   * - Register ring
     - south
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - ``ring_clk``
     - 22 ns each way
   * - Clocks
     - south
     - ``clk``, ``ring_clk``
     -
     -
   * - Resets
     - south
     - ``rst_n``, ``ring_rst_n``
     - async
     - 7.3 ns inside the block
   * - Test
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - 2.0 ns each way in ``shift``

The sample pins are 0.8 x 0.3 um on Metal3, 8.4 um apart, so the west and east buses face each other
across the block. The 26 west pins span y = 611.52 to 821.52 um and the 27 east pins
y = 607.32 to 825.72 um. The 40 south pins are 0.3 x 0.8 um on Metal2, 4.8 um apart. ``rst_n`` and
``clk`` sit at the foot of the clock spine (x = 828.48 and 833.28 um), and the row from ``ring_rst_n``
(x = 1,596.48 um) to ``scan_out[0]`` (x = 1,774.08 um) lies east of the south macros. The LEF gives every
position.

What the ports do is specified in *Kiviuq-AMC interface*. The block's budgets assume that every input is
driven by a cell no weaker than ``sg13g2_buf_4`` and that every output drives at most 10 fF. A chip with
heavier loads or weaker drivers must time the boundary with the block's Liberty rather than rely on the
budgets.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean arrival of the clock at the block's registers, not from the clock pin,
so the chip must add the block's clock insertion delay (next section) when it checks them. The block
keeps the rest of the cycle for itself. The mean over the 11,508 ``clk`` registers is 2.274 ns after
the edge at the ``clk`` pin at the slow corner and 1.034 ns at the fast corner. The specification holds
every port register's clock to within 0.5 ns of the mean, and all 68 are within it at every corner. The
farthest at the slow corner is ``u_ingress.west_q[11]``, the register of ``in_q[11]``, at 2.598 ns (0.324
ns after the mean), and it is 0.145 ns after the mean at the fast corner. The 53 sample registers lie
from 2.444 to 2.598 ns at the slow corner. The port slacks below count each register's own arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Interface
     - The chip must
     - The block guarantees
   * - West samples
     - Deliver ``in_*`` between 0 and 2.9 ns after the ``clk`` edge
     - Capture within the remaining 7.30 - 2.9 - 0.22 = 4.18 ns
   * - East samples
     - Capture ``out_*`` within 3.3 ns, including wire and setup
     - ``out_*`` change no earlier than the ``clk`` edge and settle within 7.30 - 3.3 - 0.22 = 3.78 ns
   * - Register ring
     - Deliver ``ring_in_*`` within 22 ns of the ``ring_clk`` edge and capture ``ring_out_*`` within 22 ns
     - ``ring_out_*`` settle within 50 - 22 - 0.22 = 27.78 ns
   * - Scan
     - Deliver ``scan_in`` within 2.0 ns and capture ``scan_out`` within 2.0 ns of the shift clock
     - Shift at 25 MHz on both clock ports

The hand-off reports (``reports/MODE_CORNER_ports.rpt``) give the slack of every port against these
budgets with the grade applied. On the final database with its sign-off extraction the worst ports are
these.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Interface
     - Mode
     - Setup slack, slow corner
     - Hold slack, fast corner
   * - West samples
     - ``func``
     - 1.781 ns (``in_q[6]``)
     - 0.089 ns (``in_q[0]``)
   * - East samples
     - ``func``
     - 0.697 ns (``out_frame``, through its clear)
     - 0.246 ns (``out_i[8]``)
   * - Ring input
     - ``func``
     - 21.341 ns (``ring_in_data[7]``)
     - 0.174 ns (``ring_in_valid``)
   * - Ring output
     - ``func``
     - 23.609 ns (``ring_out_data[6]``)
     - 0.264 ns (``ring_out_data[7]``)
   * - Scan input
     - ``shift``
     - 35.291 ns (``scan_in[3]``)
     - 0.074 ns (``scan_in[6]``)
   * - Scan output
     - ``shift``
     - 36.306 ns (``scan_out[0]``)
     - 0.279 ns (``scan_out[6]``)

The hold margins are small because the budgets allow the chip a minimum delay of zero. A chip path that
arrives early by more than these margins breaks hold in the block.

The east outputs copy the west inputs exactly 3 ``clk`` cycles later, whether the block is classifying,
idle or in reset, and ``out_valid`` is low during a core reset and the 3 cycles after it. The demodulator
can therefore line up its acquisition buffer with ``out_frame`` at a fixed offset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Frequency
     - Relation and source
   * - ``clk``
     - 137 MHz (7.30 ns)
     - Core clock, the channelizer's and the demodulator's clock
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - Register ring clock, asynchronous to ``clk``

The two clocks have no phase or frequency relation, and every transfer between them inside the block is a
synchronized handshake. The chip must not add a timing relation between them. Each clock must reach its
pin with a transition of at most 0.4 ns, as the grade requires of every clock net, and both clocks must run
while either reset is asserted.

In ``shift`` the tester's 25 MHz clock must reach both clock ports. The block times the two ports as one
clock, and scan chains cross from one clock tree to the other only through a lockup latch, so the chip's
skew between the two pins in shift need only stay well inside half the shift period (20 ns).

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree must balance the block's insertion delay, which is the arrival of the rising edge at
the block's register and SRAM clock pins after the edge at its clock pin. The block's own measurement
(``scripts/clock_measure.tcl`` on the final database, with the sign-off extraction and the grade's
derates) gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 14

   * - Clock
     - Corner
     - Insertion, min to max
     - Mean
     - Skew
   * - ``clk``
     - slow
     - 2.092 to 2.841 ns
     - 2.458 ns
     - 0.749 ns
   * - ``clk``
     - fast
     - 0.946 to 1.297 ns
     - 1.115 ns
     - 0.352 ns
   * - ``ring_clk``
     - slow
     - 0.991 to 1.103 ns
     - 1.027 ns
     - 0.112 ns
   * - ``ring_clk``
     - fast
     - 0.415 to 0.485 ns
     - 0.443 ns
     - 0.070 ns

The hand-off reports (``reports/MODE_CORNER_clocks.rpt``, same database and extraction, ports driven by
``sg13g2_buf_4``) give the same late arrivals and add the early ones: 1.779 to 2.415 ns for ``clk`` and
0.853 to 0.950 ns for ``ring_clk`` at the slow corner, and 0.808 to 1.110 ns and 0.358 to 0.420 ns at the
fast corner. The Liberty views carry the insertion as the ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, from an ideal rising edge at the pin (the lower of the two
edges' minimum and the higher of their maximum): 1.727 and 2.933 ns for
``clk`` and 0.627 and 0.848 ns for ``ring_clk`` at the slow corner, and 0.789 and 1.341 ns and 0.297 and
0.422 ns at the fast corner. The chip's tool should take the insertion from the
views, which use the extraction. Note that the insertion falls by more than half from the slow to the
fast corner. A chip tree balanced at one corner with cells that scale differently can therefore lose hold
at the other, and the small hold margins of the west samples (0.089 ns) leave little room for that.

Resets
------

Both resets are active low and may change at any time. Inside the block each goes through its own
two-flop synchronizer, which asserts and releases the reset on the domain's clock, so a reset takes effect
on the second rising edge after its pin falls and that clock must run while the pin is low. Each must be
held low for at least 400 ns (8 ring clock cycles, at least 54 core cycles) with both clocks running.
*Kiviuq-AMC specification*, section Minimum reset length, derives this.

The two resets are independent and may be asserted and released in any order. At power-up we expect both
to be asserted together and released after 400 ns. Software should then wait until ``CORE_IN_RESET`` reads
0 before it writes ``START``, because a start while the core is in reset is refused.

Note that a ring reset of this block cuts the ring. From the second ``ring_clk`` rising edge after
``ring_rst_n`` falls until the node is out of reset, ``ring_out_valid`` is held low, so no packet reaches the
nodes after this one, and after the release the node forwards nothing until it has seen ``ring_in_valid``
low. A packet that the reset cuts is dropped whole, and the ring reframes on the next packet, which must
follow at least one idle cycle.

Each domain leaves reset on the second rising edge of its clock after its reset pin rises. The first
sample taken is the one on the third ``clk`` edge, and the first packet taken is one whose command byte is
on the third ``ring_clk`` edge with ``ring_in_valid`` low on the second. The ring master should therefore
keep the ring idle for the first two ring cycles after it releases ``ring_rst_n``.

A core reset alone leaves the ring running and the tree table intact. A ring reset alone leaves the core
running and returns the configuration registers to their reset values. The effect of each on the
registers is in *Kiviuq-AMC interface*, section Resets.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``, at 1.20 V nominal and 1.08 V at the slow
corner. The SRAM macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the block. The
supply pins are the block's TopMetal1 stripes, which run north-south over the whole height of the block
in ``VDD`` and ``VSS`` pairs, 4.0 um wide, every 75.6 um. Each stripe is a pin over its whole length,
except the pair at the clock spine (``VSS`` at x = 829.1 um and ``VDD`` at x = 838.2 um), which is cut
into three segments. The LEF gives the exact shapes.

We assume that the chip's TopMetal2 straps run east-west across the block, with a ``VDD`` strap and a
``VSS`` strap, each about 10 um wide, in every 151.2 um of height (twice the TopMetal1 pitch) or closer,
the ``VSS`` strap half a pitch above the ``VDD`` one. The chip connects each strap through a TopVia2 array
to every TopMetal1 pin of the same net that it crosses. These crossings are the block's feed points. On
the final database they are 323 points on each net, where its 10 straps cross its
stripes, and ``scripts/power_sources.tcl`` writes them into the sign-off configuration.

The static IR-drop limit of 3% on each rail is this level's share and is measured from the TopMetal1 pins
down to the cell rails and the macro pins. At 1.20 V that is 36 mV. Fed at those points, the block
drops 0.864 mV (0.072%) on ``VDD`` and 0.648 mV (0.054%) on ``VSS`` at 84.9 mW.
The chip's drop from its pads through its straps to these pins adds to the block's, so the chip's total
limit must cover both. For example, a chip that holds the total to 3% per rail has 2.928% on ``VDD``
and 2.946% on ``VSS`` left for its own grid while the block stays at this run's drop, and nothing at all
if the block uses its whole share. The chip should therefore budget the block's share explicitly. Note
that the 84.9 mW rests on sign-off's simulation of the testbench without cell delays, which leaves out
glitch power.

TopMetal2 carries no shape of the block. The load check of ``make handoff`` fails on any pin or
obstruction of the LEF on TopMetal2.

Scan and test
-------------

The block has full scan in 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. In the stitch stage's
listing every chain holds 1,530 flops, and the chain check reads the same lengths on the final
database; the spare flops are on no chain. Chain 3 starts with the 732 ``ring_clk`` flops and passes to ``clk`` through the one
lockup latch, ``scan_lockup_3_732``, a ``sg13g2_dllrq_1`` clocked by the ``ring_clk`` tree. The latch adds no shift cycle, so every chain ends on a
``clk`` flop. *Kiviuq-AMC scan* describes the order and the checks.

In ``shift`` the tester drives ``scan_en`` and ``scan_mode`` at 1 and the 25 MHz shift clock on both clock
ports. ``scan_mode`` also bypasses both reset synchronizers, so the tester drives ``rst_n`` and
``ring_rst_n`` directly. In mission mode the chip must hold ``scan_en`` and ``scan_mode`` at 0.

The block is timed in two modes only, ``func`` and ``shift``. In ``shift`` every flop takes its scan
input, so the paths from ``ring_clk`` registers into the core link's functional inputs carry no hold check
there. A capture cycle (``scan_mode`` at 1, ``scan_en`` at 0) is not covered by this block's timing, and a
test program that uses one must treat the two clocks as asynchronous, as ``func`` does.

The SRAM macros are not scanned, and their BIST ports are tied off inside the block, so the chip gets no
memory BIST from this block. While ``scan_en`` is 1 every macro is disabled, so a shift never writes the
tree table. The tree table can be written and read back over the ring, and the four analysis memories can
be read back after a classification, through the memory window that *Kiviuq-AMC interface* describes.

Spare cells
-----------

Releases 2.0 and 2.1 carry spare cells, so that a fault found after tape-out can be fixed in the block's metal
and via layers alone. It keeps release 1.3's outline, pins, macro places and grid. The spares stand in
clusters, and every cluster contains two NAND2, two NOR2, two inverters, a buffer, a 2:1 mux, an AND-OR,
an OR-AND-invert, an XOR, a delay cell and a scan flop with reset, all of drive 1, with four tie cells
that hold their inputs. One row of clusters lies in each macro channel and a 140 um grid covers the open
bands, and the spare check holds every register to within 280 um of a cluster along a path that the
router can take. *Kiviuq-AMC specification*, section Spare cells, gives the contents, the positions, that
reach and the number of clusters placed. The cells are named ``spare_cNNN_KIND_INDEX`` and are locked in
place. Their inputs are tied, so they only leak.

A metal-only change connects spares by rewiring, and only the metal and via layers change. Every cell,
the fill included, stays where it was, and sign-off's frozen check judges the change against the
release's database with ``base_layers`` in its ``keep`` list. The chip then takes the block's new GDS,
netlists, SPEF and Liberty views on its existing base masks. Such a change cannot add an antenna diode,
because a diode is a cell in the base layers. A new wire that breaks an antenna rule is therefore mended
by a jumper, a short hop up to a higher metal layer near the gate that it drives.

A spare flop's ``CLK``, ``SCE``, ``SCD`` and ``D`` are tied low and its ``RESET_B`` high. An ECO that uses
one connects its clock to a leaf of its domain's tree and its reset to that domain's synchronized reset,
and the flop stays off the scan chains unless the ECO stitches it in. The new clock sink can move the
block's insertion delay, so the release that carries such an ECO gives its own clock figures.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the ECO's final database and from the
extraction and constraints of the sign-off run in ``build/signoff/kiviuq_amc``. Each Liberty view is
written in a session of its own, with only that corner's libraries loaded, because with several corners
in one session the fast view gets the slow corner's clock-to-output. The make variables ``HANDOFF``,
``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_SIGNOFF`` point the step at other folders. The sizes below
are from the views of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - File
     - Content
     - Size
   * - ``kiviuq_amc.gds``
     - Layout, with the SRAMs and cells merged
     - 119.6 MB
   * - ``kiviuq_amc.lef``
     - Abstract: outline, pins, obstructions
     - 23 kB
   * - ``kiviuq_amc_func_slow.lib``, ``kiviuq_amc_func_fast.lib``
     - Timing views of ``func``, slow and fast corners
     - 74 kB each
   * - ``kiviuq_amc_shift_slow.lib``, ``kiviuq_amc_shift_fast.lib``
     - Timing views of ``shift``
     - 81 kB each
   * - ``kiviuq_amc.v``
     - Final netlist without supply pins
     - 12.0 MB
   * - ``kiviuq_amc_pg.v``
     - Final netlist with ``VDD`` and ``VSS`` on every cell
     - 14.7 MB
   * - ``kiviuq_amc_slow_1p08V_125C.spef`` and the fast and typical files
     - Sign-off's extraction, one file per corner
     - 100.1 MB each
   * - ``kiviuq_amc_func_slow.sdc`` and the other three
     - Each mode's constraints at each corner as sign-off applied them
     - 3.3 MB each, most of it the pin list of the false path into core registers
   * - ``reports/``
     - Setup at the slow corner, hold at the fast corner, port budgets, transitions and clocks, by mode
     -

The netlists leave out the fill cells, which have no signal pins. The kit's DRC deck found no violation
on the GDS, though its density rules were not checked. The ``shift`` views differ
from the ``func`` views in the reset ports, which ``func`` bounds as asynchronous inputs and ``shift``
times on the tester's clock (153 timing groups against 136).

``make handoff`` ends by reading every view together in a fresh session (``scripts/handoff_load.tcl``):
the kit's LEFs and the block's LEF, the kit's and the block's Liberty in four scenes (each mode at each
corner), the netlist linked against the kit's cells and the SRAM models, each corner's SPEF on it, and the
``func`` constraints. It fails when a file is missing or cannot be read, when the GDS does not run from
its header to its end record, when the LEF's pins, the Liberty ports and the netlist's ports differ, when
the LEF has a shape on TopMetal2, or when a driven net has no parasitics. ``make handoff-load-rejects``
cuts the LEF off after 400 lines, and the check then stops with::

   [ERROR ODB-0292] LEF data from build/handoff/damaged/kiviuq_amc.lef is discarded due to errors
   FAIL lef_read ODB-0292

Using the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~

Load the views of one mode, the slow view for setup and the fast view for hold, each in its own corner
or scene. The grade's derates are already in the views: 1.1235 on late and 0.95 on early cell delays,
1.05 and 0.95 on wires, and at the fast corner 1.05 on late data cells with 1.1235 on late clock cells.
The chip must therefore exclude the block's cell from its own derates (in OpenSTA
``set_timing_derate -late -cell_delay 1.0 [get_cells BLOCK_INSTANCE]`` and the same for ``-early``), or
the aging would be counted twice.

The views were written with ideal inputs, without the ``sg13g2_buf_4`` drivers of the block's own
constraints, because the view generator counts a port's driving cell into every arc from that port.
Each input's capacitance includes the block's wire to its first cell, so the chip's tool adds the delay
of the chip's real driver. Outputs carry clock-to-output tables over loads from 1 fF to 300 fF, or to
600 fF or 1.2 pF where the output's driver is stronger. At 10 fF, for example, ``out_i``, ``out_q`` and
``out_sync`` switch 3.130 to 3.708 ns after the ``clk`` edge at the pin at the slow corner and 1.394 to
1.596 ns at the fast corner. In the ``func`` views ``out_valid`` and ``out_frame`` fall up to 5.506 ns
(slow) and 2.307 ns (fast) after the edge on which the synchronized core reset asserts. Inputs carry
setup and hold constraints against the clock pin, in which the block's insertion delay is included. The
hold constraint of the west samples is at most 1.628 ns at the slow corner, which is the block's clock
insertion showing through.

Using the LEF
~~~~~~~~~~~~~

The LEF obstructs the whole outline on Metal1 to Metal5 and on TopMetal1, and nothing on TopMetal2. Signal
pins are reached only at the block's edge, on their own layer. ``VDD`` and ``VSS`` are pins of class power
and ground made of the TopMetal1 stripes, and the chip's TopMetal2 straps land on them with TopVia2.

Using the SDC and SPEF
~~~~~~~~~~~~~~~~~~~~~~

The SDC files are for the block's netlist, not for the Liberty views. Their port budgets are input and
output delays with a ``-reference_pin`` on the block register whose clock arrival is nearest the mean,
which differs between corners, so each corner has its own file. Sign-off writes capacitances in fF, which
the first line (``set_units -time ns -capacitance fF``) states. OpenSTA and OpenROAD only check
``set_units``, so there ``set_cmd_units -capacitance fF`` must come before ``read_sdc``, or the 10 fF port
loads become 10 pF. The SPEF files are sign-off's extraction of the final database with the kit's rules,
and they annotate every driven net of the netlist.

A reset takes ``out_valid``, ``out_frame``, ``ring_out_valid`` and ``ring_out_data`` low through their
flops' asynchronous clear, on the clock edge where the synchronized reset asserts, and the port budgets
above hold on those paths too. OpenSTA times a path through a clear or preset pin only with
``sta_preset_clear_arcs_enabled`` set to 1, which the block's own constraints set but the written SDC
files cannot carry. Set it before timing the block's netlist flat. The view generator sets it too, so
that the views' clock-to-output arcs include these paths, on which ``out_valid`` meets its budget by
0.743 ns and ``out_frame`` by 0.697 ns from the core reset.

What the views do not model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths inside the block. The Liberty views hold only the port arcs, so the block's own margins (setup
  +0.01995 ns at the slow corner and hold +0.073 ns at the fast corner) stand only in its reports.
* Delays that the SDF cannot carry. The grade's derates go into the views through an SDF, which keeps
  one delay for each output edge of an unconditional arc. The non-unate arcs without a condition (XOR,
  XNOR and multiplexer select inputs, 108,156 arcs) are therefore annotated from the timer's own delays
  with the derates, and the conditional arcs are read after the unconditional ones. Before a view is
  written, ``make handoff`` checks that the annotated design gives the derated worst setup, hold and
  setup TNS within 2 ps, and a probe found the worst slack from every input and to every output (175 at
  each corner) equal to the derated timing's (run ``signoff-15``).
* Slew dependence of the checks. Setup and hold are single values, taken at the ideal input edge, and the
  clock tree path is taken from an ideal edge at the clock pin.
* The grade on the load dependence of the output tables. The derates are in every delay at the extracted
  load, but the change of the last stage with the chip's load comes from the kit's tables without them, a
  few ps at the loads of the budgets.
* Power and noise. The views carry no leakage, internal power or noise data.
* Antennas. The LEF has no antenna values, so the chip must protect the nets that cross the block's edge
  itself.
* The typical corner, which has a SPEF but no Liberty view, and any capture mode of the scan test.

What the chip provides
----------------------

* ``clk`` at 137 MHz and ``ring_clk`` at 20 MHz, each with a transition of at most 0.4 ns at the pin and
  running through every reset, from a tree that balances the block's insertion delay.
* ``rst_n`` and ``ring_rst_n`` held low for at least 400 ns, in any order.
* The west samples within their 2.9 ns budget and an east capture within 3.3 ns, with drivers no weaker
  than ``sg13g2_buf_4`` and loads of at most 10 fF.
* Ring neighbours that meet the 22 ns budgets, give this block a node number of its own (node 1) and
  leave at least one idle cycle between packets.
* ``VDD`` and ``VSS`` straps on TopMetal2 crossing the block's TopMetal1 pins at the assumed pitch, with
  the chip's own drop budgeted above the block's share.
* No routing over the block below TopMetal2.
* ``scan_en`` and ``scan_mode`` at 0 in mission mode, and tester access to the scan ports.
