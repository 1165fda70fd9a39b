Release 1.2
===========

Release 1.2 of ``kiviuq_amc`` is the database of run ``signoff-10``: the flow of commit ``93d2eb8``
built from a clean checkout in an empty build folder at 12 threads and judged by the sign-off command at
the same commit. The release is commit ``93d2eb8``. The commits up to ``f8adc97`` (release 1.3) leave
every input of its database's stages unchanged, so make still builds the same database from them: run
``signoff-11`` found every stage of release 1.2 up to date in the build folder of ``signoff-10``.
Release 2.0 changes the RTL and the flow, so from then on release 1.2 is built from its own commit
(``git checkout 93d2eb8; make signoff``).

Verdict
-------

The sign-off command gives **SIGNOFF PASS** with 29 checks passed, DRC (no violation; density not
checked) and LVS (11 of 11) among them: setup +0.051 ns at the slow corner, hold +0.017 ns at the fast
corner, port skew 0.359 ns, 88,255 placed cells, 85.0 mW with 0.051% static drop, the bench's 36,682
cycles to a class, mutants 27 of 30 and 15 of 20. Every own check of ``make signoff`` passes on the same
run: chains, scan-shift, fourstate, fourstate-walk, grade, grade-routed, trunk-spacing,
trunk-spacing-routed, clocks and power-sources. The block is **signed off in full**. The run record is
``signoff-10.rst``, and ``signoff/pending`` holds no row.

Hand-off views
--------------

``make handoff`` built them into ``build/handoff`` from the ECO's database and sign-off's extraction and
constraints in ``signoff-10``, and read them together in a fresh session: 31 of 31 items passed
(``handoff_load: 0 failed``), and the setup read back from the netlist and SPEF was the +0.051 ns of
sign-off. A copy with a truncated LEF stopped that session, as it must (``FAIL lef_read ODB-0292``).
The views are the GDS, the abstract LEF, Liberty for ``func`` and ``shift`` at the slow corner with the
grade's derates and at the fast corner (one session each), the netlist with and without supply pins,
SPEF for the slow, typical and fast corners, the SDC of each mode as sign-off applied it, and timing
reports per mode. Their use and their limits are in *Kiviuq-AMC integration notes*.

What changed since 1.1
----------------------

- The clock layer passes run after the ECO as well as after the route step, holding the other nets' wire
  patches: after the ECO they routed 13 leaf and 44 trunk nets again, each kind in one pass, and the own
  grade check passes on the final database (no trunk wire below Metal4 away from its pins, no leaf net on
  Metal4 or above). Run ``layers-02`` gives the reason for holding the wire patches.
- A spacing pass after them routes again each ordinary net that faces a trunk net closer than the trunk
  rule's spacing. The router draws a trunk net's via stack at a pin under the default rule and holds it
  to the layer's spacing only (run ``layers-03``). It mended 2 gaps at the route step and 1 after the
  ECO; the trunk-rule spacing is an own check of ``make signoff`` on both databases, with 0 gaps on each.
- Hold rose from +0.014 to +0.017 ns with the passes after the ECO; setup stays +0.051 ns.
- The ECO still routes every clock net again, because every way of keeping the routed clock network
  through it failed in the router (run ``eco-08``), so its own hold margin of 0.08 ns stays.
- ``make test`` runs its unit, function and flow parts side by side (34 minutes in rehearsal ``ci-18``,
  against about 44 before).

What is open
------------

- The line search at roll-offs of 0.25 and below, and rates from 128 to about 140 bins (design review
  F1, F3, F5).
- CI takes 34 minutes, not the 20 aimed at: the flow part's design repair of the placement alone takes
  20 minutes (*Kiviuq-AMC verification*, Continuous integration).
- The grade check's 5 um reach round a trunk net's pins passes 20 trunk nets with no Metal4 or Metal5,
  among them delay chain links and a tree level whose pins span up to 32 um (run record, Trunk nets
  without Metal4 or Metal5).
- The own checks on the route step's database measure the trunk nets' spacing only; ``layers-03`` saw one
  leaf-net gap of 0.17 um on Metal2 there (at a router's wire patch), which the ECO removes by routing
  the clock net again.

What a chip integrator must know
--------------------------------

- Timing is met inside the block at every corner and in both modes, with little margin: setup
  +0.051 ns, hold +0.017 ns. Every port path has positive slack at its corner.
- The chip's tree sees the block's ``clk`` insertion delay, with a mean over the registers of 2.279 ns
  at the slow corner and 1.047 ns at the fast corner; the port registers lie within 0.359 ns of it.
- Glitch power is not in the power figure, since the activity comes from a run without cell delays.
