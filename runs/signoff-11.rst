signoff-11: ``make signoff`` at ``15aaaa9`` with the fold ECO; the release 1.3 run, DRC of the ECO not run
===========================================================================================================

.. image:: signoff-11.png

The picture shows the fold ECO's final database as ``signoff-10.png`` shows release 1.2's, made by
``make flow-picture-units``. The four new cells stand at (781.9 to 790.1, 597.2) um, in the line search's
area; ``fold-02.png`` shows them close up, and the same picture made from this run's database is equal to
it byte for byte.

A clean clone of commit ``15aaaa9``, at the path of ``signoff-10``'s clone and with ``signoff-10``'s
build folder, ran ``make signoff FLOW_CORES=8 CORES=6`` with an empty ``HOME`` from 04:46. Every stage
of release 1.2 was up to date by its content stamp (synthesis to the timing ECO, 13 stages), so make
rebuilt nothing of release 1.2, and the run started at the fold ECO:

.. code-block:: text

   flow: extract is up to date
   flow: eco is up to date
   patch -p1 -d build/fold/src --fuzz=0 --no-backup-if-mismatch < eco/fold.patch
   ...
   fold: 1 nets cross the new cells on Metal1 or Metal2: {res_features\[69\]}
   fold: 5 cells removed, 4 cells added, 33 fill cells taken out, 19 nets to route again
   fold: 88238 nets held
   Hold: 88238 held nets restored unchanged from /work/clean-07/build/flow/results/ihp-sg13g2/kiviuq_amc/base_eco/6_final.odb
   Clock layers: pass 1, 0 leaf nets on the wrong layers, 0 to route again:
   Clock layers: pass 1, 0 trunk nets on the wrong layers, 0 to route again:
   Clock layers: pass 1, 0 spacing nets facing a trunk net too closely, 0 to route again:

The ECO took 21 minutes: the patched copy's synthesis 4 min 26 s, the edit, global route and pin access
6 minutes, the route 2 min 34 s, the three clock layer passes (nothing to route) 1 min 11 s, and the final
report and GDS 6 min 40 s. It built the same cells, places and routes as try t5 of ``fold-02``.

The command then ran on both configurations side by side at 6 threads each, with the own checks beside
them. 18 minutes in, both runs' DRC decks and sign-off processes had taken the machine's 47 GB, and the
kernel killed the fold ECO's run:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 1065 s
   /bin/bash: line 13: 26413 Killed                  signoff run signoff/kiviuq_amc_fold.toml -j 6 --record
   Out of memory: Killed process 26413 (python3) total-vm:15289300kB, anon-rss:10655028kB

By then 23 of its checks had passed, frozen, slack, equiv and routing among them. Its two DRC decks
still running were stopped by hand. The fold ECO's configuration was run again without DRC at 8 threads
(``signoff run signoff/kiviuq_amc_fold.toml --only`` every check but ``drc``, ``--record``, 07:08 to
07:28), beside the end of the release's DRC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 430 s
   PASS  slack        42 of 42 items passed, 330 s
   PASS  lvs          11 of 11 items passed, 1150 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 46 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL kiviuq_amc_fold (not signed off): 30 passed; not applicable: rebuilt, levels, record; not run: drc

Release 1.2's configuration ran on to its end on release 1.2's database (``signoff-10``'s, unchanged),
with DRC in 8,962 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8962 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kiviuq_amc: 30 passed; not applicable: frozen, rebuilt, levels, faults

So release 1.2 stays signed off, and the fold ECO is **not signed off**: DRC of its GDS has not run. Every other check passed: lock,
design, bench (15 of 15, with ``8psk_r136`` at 136 and ``qpsk_r136_a50`` a listed miss), coverage (99.2%
lines, 97.3% branches), mutants (27 of 30, 15 of 20 control), gatesim (22 of 22), size, equiv (12,240 of
12,240 registers against the patched synthesis), rtl (13,063 of 13,101 registers' next states proved,
the rest on random cycles, against the patched RTL), structure, crossings, frozen, placement, macros,
grid, routing, antenna, power, ir, LVS (11 of 11), corners, parasitics, electrical, sdc, constrained,
clocks, exceptions, goals and faults. The fault ``fold_at_release_threshold`` was caught by
``test=rates``:

.. code-block:: text

   fold_at_release_threshold pass caught by bench:run/test=rates,cases=cases: BENCH FAIL: 3 errors, after: ERROR 2052053.7 ns [rates] 8psk_r136: 1 result registers differ from the model

The frozen table and the ECO's goals:

.. code-block:: text

   ports pass 0 changes
   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes
   clock_tree pass 0 changes
   placement pass 0 changes
   listed pass 0 frozen.except names that match no change
   cells_added pass 4 (at most 4)
   cells_removed pass 5 (at most 5)
   cells_moved pass 0 (at most 0)
   cells_resized pass 0 (at most 0)
   nets_rerouted pass 24 (at most 30)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - signoff-10 (release 1.2)
     - signoff-11 (fold ECO)
   * - Setup, slow, func
     - +0.051059 ns
     - +0.051062 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.016833 and +0.016818 ns
     - +0.016818 and +0.016803 ns
   * - Port skew ``clk``, slow, func
     - 0.359 ns
     - 0.359 ns (``u_hist.u_amp_update.next_6[8]``)
   * - Mean ``clk`` register arrival, slow and fast
     - 2.279 and 1.047 ns
     - 2.279 and 1.047 ns
   * - Transition, load, fanout
     - worst 0.877 ns, 51.0 fF, 8
     - worst 0.877 ns, 51.0 fF, 8
   * - Placed cells, cell area
     - 88,255, 1,651,886 um²
     - 88,254, 1,651,873 um²
   * - Wire length
     - 4,385 mm
     - 4,385 mm (4,385,018 um)
   * - IR drop, power
     - 0.051%, 85.0 mW
     - 0.051%, 85.0 mW
   * - DRC
     - no violation
     - not run
   * - LVS
     - 11 of 11
     - 11 of 11

The patched copy's synthesis, which ``equiv`` compares with, has 144,171 cells against release 1.2's
143,069 with ABC's buffers, since ABC maps the whole design afresh; only the fold register's cone of it
enters the database.

The fold register and the new cells appear in none of the paths that the slack check reports (its
``setup.rpt`` and ``hold.rpt`` at the slow and fast corners). The worst setup and hold paths are those of
release 1.2; hold on ``u_ingress.out_sync`` to the scan data pin of ``u_line_search.excess_e[28]`` reads
15 fs less.

Own checks
----------

Every own check of ``make signoff`` ran on the fold ECO's final database (the grade and trunk spacing
checks also on release 1.2's route step) and passed:

.. code-block:: text

   own-checks: PASS floorplan
   own-checks: PASS chains
   own-checks: PASS scan-shift
   own-checks: PASS fourstate
   own-checks: PASS fourstate-walk
   own-checks: PASS grade
   own-checks: PASS grade-routed
   own-checks: PASS trunk-spacing
   own-checks: PASS trunk-spacing-routed
   own-checks: PASS power-sources
   own-checks: PASS fold-unit
   own-checks: PASS clocks

The grade check finds the trunk rule on all 601 trunk nets, no trunk net below Metal4 away from its pins
and no leaf net on Metal4 or above; the spacing check finds 0 gaps on 601 and 604 trunk nets. The
four-state walk took 49 minutes a seed, beside the two sign-off runs, and ended with all 17 results
known and equal on both seeds. ``fold-unit`` ran the patched copy's unit benches and rate checks:
``line search high rates: 32 of 36 cases found, 4 listed misses, 0 unexpected results``. The clock
measurement read the fold ECO's extraction and found the SRAM clocks 0.111 to 0.308 ns ahead of their
read registers.

Hand-off views and the end of the run
-------------------------------------

``make handoff`` built the views from the fold ECO's database and the extraction and constraints of its
first sign-off run, which had finished before the run was stopped, and read them back together:
``handoff_load: 0 failed`` (31 of 31 items, setup 0.051 ns from the netlist and SPEF), and the copy with a
truncated LEF stopped with ``FAIL lef_read ODB-0292``. The abstract LEF is equal to ``signoff-10``'s. The
Liberty views differ from ``signoff-10``'s by at most 0.13 ps on an arc in ``func`` (0.07 ps at the fast
corner), 1.6 ps in ``shift`` at the slow corner, and 0.75 um² in area.

``make signoff`` ended at 07:48 with status 2 after 10,914 s, from the stopped run of the fold ECO's
configuration; every other step of it passed.
