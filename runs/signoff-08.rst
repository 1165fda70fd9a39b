signoff-08: clean ``make signoff`` with the clock layer passes, the release 1.1 run
===================================================================================

.. image:: signoff-08.png

The picture shows the final database with each standard cell coloured by the top-level unit it belongs
to (logic cells take the unit of the registers they connect to) and the clock trunk on Metal4 and
Metal5 as black lines. It is made by ``make flow-picture-units``.

A clone of commit ``61820e9`` ran ``make signoff FLOW_CORES=12 CORES=12`` into an empty build folder,
from 11:41. During its detailed route the clone moved to ``3332e2d`` (12:53) and, after the route step,
to ``105c0f4`` (13:04). Those commits changed only ``flow/eco.tcl`` and ``flow/clock_layers.tcl`` (and a
comment in ``flow/flow.mk``), which the run had not yet read: the route step's clock layer passes ran
the script of ``3332e2d`` and the ECO and its passes that of ``105c0f4``, which differ only in how many
passes may follow a pass that is not kept, and here each first pass was kept. Every stage therefore
ran the code of ``105c0f4``. The route step's stamp was computed with the script of ``61820e9``, so a
``make`` at ``105c0f4`` in that folder would run the route step again. Synthesis to the route took 1 h 19
min, the finish, GDS and extraction 7 minutes, the ECO with its passes, final report and GDS 29 minutes,
and the command had run about two hours when the machine was shut down.

The run did not end. The machine that ran it was shut down while the command was still running
(its DRC deck had not finished), and its build folder went with it, so there is no final report, no
``report.json`` and no hand-off. What stands here was read from the command's output and the own
checks' logs while the run was going:

- Every check of the command that had ended passed, except **routing**, which failed with 6 spacing
  faults, 2 on Metal2 and 4 on Metal4. The DRC deck's result was never read. The verdict would have
  been SIGNOFF FAIL.
- The own checks that run beside the command passed: chains, scan-shift, fourstate, fourstate-walk
  (seeds 1 and 2, all 17 results known and equal to the RTL's), grade, grade-routed and
  power-sources. The clock measurement and the hand-off, which come after the command, never ran.

The six faults pair a clock net that a pass after the ECO routed with a neighbour that was held
meanwhile:

.. code-block:: text

   _007800_                              clknet_leaf_113_...
   clknet_leaf_24_u_cordic.gclk          net12430
   clknet_0_clk_trunk_band_regs          clknet_4_6_0_...
   clknet_4_1__leaf_ring_clk             net8243
   clknet_5_5__leaf_clk_trunk_band_regs  net13173
   clknet_6_8_... (fft pipe_clk)         clknet_6_9_... (fft pipe_clk)

The detailed router reported none of them: each pass ended with 0 router violations. The held nets
are read by the router as special wiring, and it did not keep its spacing to some of their shapes.
Four of the six are on Metal4, where the trunk rule asks for double spacing; a likely cause, not
shown, is that the router does not apply a net's rule once it reads the net as special. The two on
Metal2 are not explained: the geometry of the faults was lost with the build folder. Copying the held
nets' vias as their layer boxes instead of as vias did not change a like fault found on the route
step's passes of ``signoff-07`` (``layers-01``, variants l01 and l02: one Metal2 fault each, between
``clknet_leaf_20_u_ring_fit.gclk`` and ``u_ring_fit.low_bin[4]``), so that change was not kept.

Since the ECO routes every clock net again, the route step's passes leave nothing behind in the final
database; only the passes after the ECO can leave such faults there. They are therefore off by default
from commit ``970cd09`` (``ECO_CLOCK_LAYERS=1`` turns them on), and the release run that follows,
``signoff-09``, runs without them. Run ``layers-02`` then reproduced the 6 faults on the ECO database of
``signoff-09`` and traced them to the held nets' wire patches, which the passes did not hold; from
commit ``33cbd3f`` they do, and the passes after the ECO are on again.

Clock layers
------------

The placed and clock-tree databases came out byte for byte equal to those of ``signoff-07``, and on the
route step's database the passes found the same 13 leaf and 20 trunk nets as in ``layers-01``:

.. code-block:: text

   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers
   Clock layers: 20 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers

The ECO routed every clock net again (3,670 nets, 2,237 of them clock nets, 0 router and 0 antenna
violations), and its passes then found and mended:

.. code-block:: text

   Clock layers: 1 guides above Metal3, so the misses are routed globally again
   Clock layers: 13 leaf nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers
   Clock layers: Metal1 to Metal3 blocked in 923 bands round 223 pin windows
   Clock layers: 44 trunk nets routed again, 0 open, 0 router violations, 0 antenna violations, 0 still on the wrong layers

