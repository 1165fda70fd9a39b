Floorplan
=========

Kiviuq-AMC is a rectangle of 1.6:1, long from west to east, with the channelizer on the west edge, the
demodulator on the east edge and the register ring and test pins on the south edge. Its seven SRAMs
stand in four rows, two along the north and south core edges and two tiers inside them, with every
macro's pins facing the logic that uses them. The rows leave a main band across the middle of the core,
a channel under the north row and one over the south row, a 100 um corridor along the west edge and a
wide strip at the east end. The two macros of each row stand 40 um apart, and the three gaps line up
into the spine that carries the core clock trunk. The flow scripts compute every position below from
the synthesized area, so they follow the RTL as it changes. The figures in this page are from run
``place-06`` (see ``runs/``).

.. image:: ../../runs/place-06.png
   :width: 640

Outline
-------

The core is sized at 52% utilization, counting the synthesized cells and the macros over the core
area. The synthesized cells are taken after the floorplan step has removed the buffers that ABC added
and after the tie cells are shared, and before scan replacement. Scan replacement adds about 14% of cell area
(a scan flop is 14.5 um² larger), and the ties and repairs at placement about 7% more, so the placed design
of ``place-06`` fills 58.9% of the core (see `Regions`_).

We solve for the die height :math:`H` with the die held to 1.6:1 and the core inset by 10.08 um (21
sites) east and west and 11.34 um (3 rows) north and south:

.. math::

   (1.6 H - 2 \cdot 10.08)(H - 2 \cdot 11.34) = \frac{A_{cells} + A_{macros}}{0.52}

The core height is then rounded to whole rows and the die width to whole sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Quantity
     - place-06
   * - Synthesized cells, ties included
     - 1,091,563 um²
   * - Macros (six 702.83 x 136.97 um, one 784.48 x 64.36 um)
     - 628,089 um²
   * - Core
     - 2,308.32 x 1,432.62 um
   * - Die
     - 2,328.48 x 1,455.30 um
   * - Utilization at the floorplan
     - 52.0%

Macro rows
----------

Both SRAM types have every signal pin on one long edge, on Metal2, and block Metal1 to Metal4 over
their whole area. A macro in R0 has its pins on its south edge and one in MX on its north edge. The
rows stack inward from both core edges, and the main band takes the height that remains. Positions are
snapped to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 16 24

   * - Row
     - Macros, west to east
     - Orientation
     - y in the core (um)
     - Pins face
   * - North edge
     - ``u_fft.u_delay128``, ``u_fft.u_delay64``
     - R0
     - 1,292.76
     - North channel
   * - North tier
     - ``u_accum.u_spec_power``, ``u_accum.u_spec_env``
     - R0
     - 1,058.40
     - Main band
   * - South tier
     - ``u_tree.u_table``, east of the spine
     - MX
     - 234.36
     - Main band
   * - South edge
     - ``u_hist.u_hist_amp``, ``u_hist.u_hist_phase``
     - MX
     - 0
     - South channel

The west macros start at x = 100.32 um in the core, and the east ones at 843.36 um, 40.21 um after the
west ones end, so the spine runs from 803.15 to 843.36 um (die x 813.23 to 853.44 um), and ``clk``
enters at die x = 833.28 um. The tree
table ends at 1,627.84 um and the other east macros at 1,546.19 um, which leaves an east strip of about
762 um. The main band is 759.7 um high (from 298.72 to 1,058.40 um). Each channel is 26 rows (98.28 um) high, enough for the SRAM read registers at the DOUT pins,
the FFT's first two stages in the north channel, and CORDIC, histogram update, ring fitter and
phase statistics in the south channel.

Keep-outs
---------

One row (3.78 um) along every macro's pin edge is a hard placement blockage, so that the router can
reach each Metal2 pin from above and from the side. The three spine gaps are soft blockages: the
placer keeps logic out of them, since they are the only vertical passage through the rows, while clock
and repair buffers may still be placed there. No other halo is used, because the macros' non-pin edges
either meet the core edge or face logic that talks to them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Pins
     - Edge, layer
     - Place
   * - ``in_*``
     - West, Metal3
     - Centred on the main band, 8.4 um apart
   * - ``out_*``
     - East, Metal3
     - Centred on the main band, 8.4 um apart
   * - ``clk``, ``rst_n``
     - South, Metal2
     - ``clk`` at the foot of the spine, ``rst_n`` 4.8 um west of it
   * - ``ring_*``, ``scan_*``, ``ring_clk``, ``ring_rst_n``
     - South, Metal2
     - From 40 um east of the south macros, 4.8 um apart

Signals use Metal1 to Metal5 only. TopMetal1 carries the supply straps and pins, and TopMetal2 is left
to the chip.

Regions
-------

The check ``scripts/check_floorplan.tcl`` measures the cell area in each region over its free area
(less macros and hard keep-outs) on the placed database, and holds every region to 60%. The table is
from ``place-06`` after setup repair at placement, with scan flops in and before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 16

   * - Region
     - Free area (um²)
     - Cells (um²)
     - Density
   * - West corridor
     - 143,720
     - 19,400
     - 13.5%
   * - East strip
     - 1,086,279
     - 532,523
     - 49.0%
   * - North channel
     - 135,500
     - 67,089
     - 49.5%
   * - Main band
     - 1,090,428
     - 607,344
     - 55.7%
   * - South tier, west of the tree table
     - 47,822
     - 28,715
     - 60.0%
   * - South channel
     - 135,500
     - 65,693
     - 48.5%

The south tier region (the open part west of the tree table) reaches the ceiling exactly, and the
check fails on it after setup repair, while it passes at 59.6% after legalization. The clock tree and
hold repair are still to come and will add a few points everywhere, so that region needs a partial
blockage (``create_blockage -max_density``) or a lower placement density in the next run, and the main
band is the next one to watch.

Power grid
----------

The standard-cell rails are Metal1 (0.44 um) along every row. TopMetal1 straps 4.0 um wide run north to
south at a pitch of 75.6 um (20 rows), VDD at 18.0 um and VSS 8.0 um east of it, and they are the
block's supply pins. The rails take their current through via stacks wherever a strap crosses them.
The chip's TopMetal2 straps are assumed to run east to west at most 151.2 um apart, so that every
TopMetal1 strap is fed at least every two of its own pitches.

Each SRAM has three supplies on upright Metal4 pins: ``VDD!`` over the part next to its pin edge,
``VDDARRAY!`` over the far part and ``VSS!`` over its whole height. Both ``VDD!`` and ``VDDARRAY!``
join VDD. ``flow/pdn.tcl`` reads the bands from the macro's pin shapes and lays 2.0 um Metal5 straps
across the macro, at least two VDD straps in each band (one for every 16 um of band) with a VSS strap
between each pair. The straps meet the Metal4 pins below and the TopMetal1 straps above.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - ``VDD!`` band (R0)
     - ``VDDARRAY!`` band (R0)
     - Metal5 straps (VDD, VSS)
   * - 256x32 two-port
     - 0 to 47.05 um
     - 53.41 to 136.97 um
     - 7, 5
   * - 64x64 single-port
     - 0 to 38.83 um
     - 45.47 to 64.36 um
     - 4, 2

The tree table's ``VDDARRAY!`` band is only 18.9 um tall, so its two VDD straps sit 9.5 um apart, at
2.72 and 12.17 um from its north edge in MX. The grid passes ``check_power_grid`` on both nets after
placement. The static drop is judged by sign-off against the 3% limit once the design is routed.

Clocks
------

``clk`` enters at the foot of the spine. Its trunk runs north up the spine on Metal4 and branches east
and west on Metal5 into the south channel, the main band and the north channel, and the leaves use the
default rules below Metal4. The trunk takes the non-default rule ``clock_trunk``, which
``flow/grade.tcl`` derives from the technology LEF at twice the width and spacing of Metal4 and Metal5
(0.40 um wide, 0.42 um apart). The kit's fanout limit of 8 binds the tree too, so the tree builder
gets clusters of 8 and a buffer every 100 um.

Each SRAM's read register sits at its DOUT pins, and the macro's clock must not arrive later than that
register's, because the derated clock-to-output of 5.98 ns leaves about 1.1 ns. The 16 clock gates
(``amc_clock_gate``) sit at unit level and the tree balances the gated branches with the free ones.

``ring_clk`` enters in the south-east corner next to the ring pins, and the ring node and the ring
half of the core link are placed there, so its tree is local. In shift both clock ports carry the
tester's 40 ns clock and are timed together.
