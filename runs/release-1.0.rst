Release 1.0
===========

Release 1.0 of ``kiviuq_amc`` is the database of run ``signoff-06``: the flow of commit ``158698a``
built from a clean checkout, judged by sign-off at commit ``9c85982``, which differs from ``158698a`` in
``signoff/pending`` alone. The release is commit ``9c85982``.

The block is **not signed off**. Sign-off gives SIGNOFF OPEN with two open checks:

- ``slack``: setup -0.113 ns at the slow corner in ``func`` on one endpoint,
  ``u_fft.u_delay64.b_rdata[16]`` to ``u_fft.u_stage1.u_butterfly.out_data[18]``.
- ``clocks``: port skew 0.501 ns against 0.5 ns at the slow corner in ``func`` on the west port
  registers.

The project's grade check fails on clock layers (5,459 um of trunk wire below Metal4 on 37 nets, 17 of
1,636 leaf nets on Metal4 or above). Every other check of sign-off passes, DRC and LVS among them, and so do
the chain check, the scan shift simulation, the four-state simulation, the feed-point check and the clock
measurement on the database. The clock measurement's own target failed in the run all the same, because
its damaged copy was read with the undamaged layout's extraction and passed; the target was mended after
the release (see the run record), and the measurement of the released database is unaffected.

After the release, run ``signoff-07`` (commit ``69ed882``) gave SIGNOFF PASS on the same flow with
the ECO's two fixes (``eco-06`` and ``eco-07``), with the same failure of the own grade check on the clock
layers.

Hand-off views
--------------

``make handoff`` built them into ``build/handoff`` from the ECO's database and sign-off's extraction and
constraints in ``signoff-06``, and read them together in a fresh session: 31 of 31 items passed
(``handoff_load: 0 failed``), and the setup read back from the netlist and SPEF was the -0.113 ns of
sign-off. A copy with a truncated LEF stopped that session, as it must (``FAIL lef_read ODB-0292``). The views are the GDS, the abstract LEF, Liberty for
``func`` and ``shift`` at the slow corner with the grade's derates and at the fast corner (one session
each), the netlist with and without supply pins, SPEF for the slow, typical and fast corners, the SDC
of each mode as sign-off applied it, and timing reports per mode. Their use and their limits are in
*Kiviuq-AMC integration notes*.

What a chip integrator must know
--------------------------------

- The one setup miss lies inside the block. The port budgets of the west, east and ring interfaces
  hold, since every port path has positive slack at its corner.
- The chip's tree sees the block's ``clk`` insertion delay of 2.056 to 3.094 ns at the slow corner
  (mean of the port registers 2.298 ns), as *Kiviuq-AMC integration notes* gives per corner.
- Glitch power is not in the 85.1 mW of the power figure, since the activity comes from a run without
  cell delays.

RTL and outline
---------------

The RTL was frozen at commit ``d4c89df``. Its synthesis gives 1,218,170 um² of cells, which at 52%
utilization with the macros gives a die of 2,412.96 x 1,508.22 um (1.6:1) and a core of 2,392.80 x
1,485.54 um. Each later RTL change has a reason from a report: the tree walk takes one more cycle a
node for its setup path of ``signoff-03``, and the CORDIC angle and stage-5 twiddle bits that can only
hold a constant are written as constants for the rtl check. The outline stayed as it was.
