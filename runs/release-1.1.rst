Release 1.1
===========

Release 1.1 of ``kiviuq_amc`` is the database of run ``signoff-09``: the flow of commit ``970cd09``
built from a clean checkout in an empty build folder and judged by the sign-off command at the same
commit. The release is commit ``970cd09``.

Verdict
-------

The sign-off command gives **SIGNOFF PASS** with 29 checks passed, DRC (no violation; density not
checked) and LVS (11 of 11) among them: setup +0.051 ns at the slow corner, hold +0.014 ns at the fast
corner, port skew 0.364 ns, 88,255 placed cells at 64.1%, 85.0 mW with 0.051% static drop, the bench's
36,682 cycles to a class, mutants 27 of 30 and 15 of 20. The run record is ``signoff-09.rst``.

The block is **not signed off in full**, because two of the project's own checks fail on this
database:

- ``grade``: the clock layers. 6,190 um of trunk wire below Metal4 on 44 of 601 trunk nets away from
  their pins, and 13 of 1,636 leaf nets with wire on Metal4 or above. The ECO routes every clock net
  again, and the clock layer passes after it were off at this commit. The trunk rule itself (double
  width and spacing on Metal4 and Metal5) is on all 601 trunk nets.
- ``fourstate-walk``: stopped by its one-hour time limit on both fill seeds, on a loaded machine.
  Run again on the same database after the command, it passed in 48 minutes on both seeds with all
  17 results known and equal; the limit is now two hours.

Every other own check passes: chains, scan-shift, fourstate, grade-routed (the grade on the route
step's database), power-sources and the clock measurement.

Hand-off views
--------------

``make handoff`` built them into ``build/handoff`` from the ECO's database and sign-off's extraction and
constraints in ``signoff-09``, and read them together in a fresh session: 31 of 31 items passed
(``handoff_load: 0 failed``), and the setup read back from the netlist and SPEF was the +0.051 ns of
sign-off. A copy with a truncated LEF stopped that session, as it must (``FAIL lef_read ODB-0292``).
The views are the GDS, the abstract LEF, Liberty for ``func`` and ``shift`` at the slow corner with the
grade's derates and at the fast corner (one session each), the netlist with and without supply pins,
SPEF for the slow, typical and fast corners, the SDC of each mode as sign-off applied it, and timing
reports per mode. Their use and their limits are in *Kiviuq-AMC integration notes*.

What changed since 1.0
----------------------

- Setup and port skew closed (run ``signoff-07``): the ECO removes the global-route step's rebuffer
  chains and trims the register tree's root delay chain to the extracted arrivals.
- The four-state fill covers the ring fitter's and the phase statistics unit's storage whose unknowns
  were cell-model pessimism (``place_radius`` and bit 19 of the phase sums, whose cones give 0 for
  every value of their unreset inputs, proved by enumeration and a SAT proof). With that storage in the
  fill, the ``+classify`` walk on an unloaded table ends with all 17 results known and equal to the
  RTL's on two fill seeds, and it is an own check of ``make signoff`` (design review R16).
- The clock nets left on the wrong layers by the detailed route are routed again by themselves after
  the route step, and the grade check also runs on the route step's database, where it passes.
- The ECO keeps every register, latch, SRAM and tree cell at its place and size through its repairs.
- The trunk rule ``clock_trunk`` has one definition, made at the floorplan.

What is open
------------

- The clock layers after the ECO. From commit ``33cbd3f`` the passes run after the ECO too, with the
  held nets' wire patches: on this release's ECO database that gives a passing grade check and a
  passing routing check, and the command's other layout and timing checks pass there (run
  ``layers-02``). A whole run with them has not been made.
- 3 places where a trunk net keeps the layer's spacing but not the trunk rule's double spacing
  (0.328 um against 0.42 um on Metal4), found by the own spacing check (``layers-02``).
- The line search at roll-offs of 0.25 and below, and rates from 128 to about 140 bins (design review
  F1, F3, F5).

What a chip integrator must know
--------------------------------

- Timing is met inside the block at every corner and in both modes, with little margin: setup
  +0.051 ns, hold +0.014 ns. Every port path has positive slack at its corner.
- The chip's tree sees the block's ``clk`` insertion delay, with a mean over the registers of 2.286 ns
  at the slow corner and 1.052 ns at the fast corner; the port registers lie within 0.364 ns of it.
- Glitch power is not in the 85.0 mW of the power figure, since the activity comes from a run without
  cell delays.
- The clock layer misses of the grade lie inside the block's obstructions and change none of the views.
