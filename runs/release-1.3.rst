Release 1.3
===========

Release 1.3 of ``kiviuq_amc`` is the fold ECO of release 1.2 (design review F5), the variant
``base_eco_fold``: release 1.2's final database with the line search's fold register fed by four new
cells in place of five. Run ``signoff-11`` built it by ``make signoff`` from a clean checkout of commit
``15aaaa9``, and run ``signoff-12``, a ``make signoff`` at commit ``f8adc97``, found it up to date and
judged it in full. Release 1.2's RTL, scripts and constraints are unchanged at that commit, and both
runs found every stage of release 1.2's database up to date. Release 1.3 is commit ``f8adc97``.

The line search's change to the RTL, model and tests is ``eco/fold.patch``, which make applies to a
copy of the project. ``flow/eco_fold.tcl`` and ``flow/eco_fold_route.tcl`` swap the fold register's five
input cells for four and route their nets again with every other net held, and
``signoff/kiviuq_amc_fold.toml`` judges the result with the same limits and a ``[frozen]`` table. These
files are at commit ``f8adc97`` only. Release 2.0 carries the threshold in its RTL, and later commits
no longer hold them, so release 1.3 is built from its own commit::

   git checkout f8adc97; make signoff

Run ``signoff-12`` was that command with ``FLOW_CORES=8 CORES=6`` in the clean clone and build folder
of ``signoff-11``, whose stages were all up to date. It ran the two configurations one after the other
in 4 h 18 min. In ``signoff-11`` the two ran side by side, and the kernel stopped the fold ECO's run
for memory beside release 1.2's, so DRC did not run on the ECO's GDS there.

Verdict
-------

The block is **signed off in full** (run ``signoff-12``). The fold ECO's configuration
(``signoff/kiviuq_amc_fold.toml``) gives SIGNOFF PASS with 31 checks: DRC with no marker (6,954 s), LVS 11
of 11, setup +0.051 ns and hold +0.017 ns, port skew 0.359 ns, 85.0 mW with 0.051% static drop, 88,254
placed cells. ``frozen`` passes (ports, pins, pin order, outline, clock tree and placement unchanged but
for the five cells of the old cone), and so do the ECO's goals: 4 cells added, 5 removed, 0 moved or
resized, 24 nets routed again. ``equiv`` proves the result against the patched RTL's synthesis and
``rtl`` against the patched RTL, and the fault that puts release 1.2's threshold back fails
``test=rates``. Release 1.2's configuration on its own database gives SIGNOFF PASS with 30 checks in the
same run, its 19 recorded figures unchanged. Every own check of ``make signoff`` passes on the ECO's
database: floorplan, chains, scan-shift, fourstate, fourstate-walk, grade, grade-routed, trunk-spacing,
trunk-spacing-routed, clocks, power-sources and fold-unit (the patched copy's unit benches and
``line_rate_check.py --high``, 32 of 36 with 4 listed misses). ``make handoff`` builds the views and
reads them back (31 of 31 items), and rejects the truncated LEF. The run records are ``signoff-11``
(the ECO built; DRC not run) and ``signoff-12`` (the whole sign-off).

What changed since 1.2
----------------------

- The line search folds from a -3 dB width of 128 bins, one bin lower (``eco/fold.patch``; the
  specification's line search fold section and run ``fold-01`` give the reason). Rates whose width is
  exactly 128 are now reported as themselves, and no case that release 1.2 reported right is lost.
- In the layout, the five cells that drove only the fold register's D pin are gone and four new cells
  stand at (781.9 to 790.1, 597.2) um; 24 nets changed their wires, and no other cell or wire moved
  (run ``fold-02``).
- Rates whose -3 dB width is exactly 128 bins are gained: 74 of the 4,896 model cases of ``fold-01``,
  and the directed case ``8psk_r136``.
- ``make test`` stops its flow at global placement, as the specification's CI says, and runs the
  function checks of both configurations. Rehearsal ``ci-22`` on an idle machine took 836 s, against
  34 minutes before (*Kiviuq-AMC verification*, Continuous integration).

What is open
------------

- Rates from 129 to about 144 bins whose width lies at or below 127 are still reported at their alias
  (793 of the 4,896 cases of ``fold-01``; ``qpsk_r136_a50``), and the line search at roll-offs of 0.25
  and below (F1, F3).
- The grade check's 5 um reach round a trunk net's pins passes 20 trunk nets with no Metal4 or Metal5,
  among them links of the root delay chain and a tree level whose pins span up to 32 um (listed in the
  record of ``signoff-10``).
- The own checks on the route step's database measure trunk nets only. Run ``layers-03`` saw one
  leaf-net gap of 0.17 um on Metal2 there, which the ECO removes by routing the clock net again. The
  command's routing check notes that it holds nets with a non-default rule to the layer's spacing, so
  the trunk rule's spacing rests on the own check.
- The chain plan check of CI repeats two procedures of the stitch stage's chain check, which release
  1.2's database build reads and which therefore stays as it was.
- ``make signoff`` from an empty build folder has not run since the fold ECO. From the stage times of
  ``signoff-10`` (release 1.2's flow to its ECO, 1 h 50 min), ``signoff-11`` (the fold ECO, 21 minutes)
  and ``signoff-12`` (the two configurations one after the other and the views, 4 h 18 min), it would
  take about 6 h 30 min, over the five hours asked of it. The two configurations side by side would
  save about two hours but took more than the machine's 47 GB in ``signoff-11``. One configuration with
  the own checks peaked at 25.8 GB in ``signoff-12``.
