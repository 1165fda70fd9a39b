signoff-05: the ECO of eco-04, judged without DRC
=================================================

Variant ``c2b_eco`` is the ECO of ``eco-04`` on the routed database of the clean run ``signoff-04``
(commit ``adf70ab``), built with ``flow/eco.tcl`` as committed in ``6aac0f4``, 6 threads, then the stock
final report and GDS. Sign-off judged it with ``--only size,gatesim,equiv,rtl,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,bench,goals -D variant=c2b_eco`` (``--out build/signoff/c2b``). DRC, lock,
design, coverage, mutants and the record were not run. This is not a whole run.

.. image:: signoff-05.png
   :width: 640

Passed: size, gatesim (20 of 20), equiv, rtl (every register proved or resting on 20,000 random cycles),
structure, crossings, placement, macros, grid, routing (no open, no router fault), antenna, power
(84.3 mW), lvs (11 of 11), corners, parasitics, clocks (port skew of ``clk`` 0.488 ns against 0.5 ns),
sdc, constrained, exceptions, bench (14 of 14) and goals. ``ir`` first failed on two feed points that
lay on no wire; with the list generated from this database it passed (``--only power,ir``, ``--out
build/signoff/c2b-ir``) at 0.057% on ``VDD`` and 0.066% on ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-03
     - signoff-04
     - signoff-05
   * - Setup, slow, ``func``
     - -0.141 ns, tree walk
     - -0.334 ns
     - -0.286 ns, histogram increment
   * - Hold, fast, ``func``
     - +0.019 ns
     - -0.189 ns
     - -0.024 ns, 2 endpoints
   * - Pins over 1.0 ns
     - 23
     - 0
     - 0 (worst 0.917 ns)
   * - SRAM read-data load
     - met
     - 71.4 fF
     - 71.4 fF on ``u_tree.u_table`` ``A_DOUT[27]``
   * - Register clock slew, typical
     - 304.8 ps
     - met
     - met
   * - rtl registers that differ
     - 160
     - 0
     - 0
   * - Open nets
     - 0
     - 150
     - 0

The worst setup paths now start at the amplitude histogram's read register and run through the 32-bit
increment and the forwarding select into ``u_hist.u_amp_update.wr_data`` (4 endpoints from -0.286 to
-0.192 ns). The tree table's read data reach their register late (``A_DOUT[27]``, -0.128 ns), because
that register sits away from the pin, which also sets the load miss. Both belong to the RTL and the
placement of the read registers, not to the ECO.

The grade check on this database passes the trunk rule but fails trunk layers (5,660 um of trunk wire
below Metal4 on 38 nets) and leaf layers (6 of 1,639 leaf nets on Metal4 or above, against 88 of 1,623
in ``signoff-03``).

The hand-off views were built from this database and sign-off's extraction and constraints of it
(``make handoff-views handoff-load`` with ``HANDOFF_SIGNOFF=build/signoff/c2b``): GDS, abstract LEF,
both netlists, Liberty for both modes at slow and fast, SPEF at three corners and the SDC of each view.
The load in a fresh session passed all 31 items (``handoff_load: 0 failed``) and read setup -0.286 ns
from the netlist and its SPEF, as sign-off did.
