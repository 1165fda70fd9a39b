signoff-12: ``make signoff`` at ``f8adc97``, the two configurations one after the other; release 1.3 signed off
=================================================================================================================

.. image:: signoff-11.png

The fold ECO's final database is the file that ``signoff-11`` built (make found its stage up to date), so
its picture is ``signoff-11.png``: ``make flow-picture-units`` on this run's database gave a file equal
to it byte for byte. The four new cells stand at (781.9 to 790.1, 597.2) um; ``fold-02.png`` shows them
close up.

The clean clone of ``signoff-10`` and ``signoff-11``, checked out at commit ``f8adc97`` with the build
folder that ``signoff-11`` left, ran ``make signoff FLOW_CORES=8 CORES=6`` with an empty ``HOME`` from
08:24. Between ``15aaaa9`` and ``f8adc97`` only documents, run records, ``scripts/check_chain_plan.tcl``
(a CI check), ``scripts/fold_picture.tcl`` (a picture) and the Makefile changed: its new
``fold-picture`` target, and the ``signoff`` recipe, which now runs the fold ECO's configuration and
then release 1.2's, one after the other, where ``signoff-11`` ran them side by side. Every stage was
up to date by its content stamp: release 1.2's 13 (synthesis to the timing ECO), the patched copy's synthesis and the fold ECO:

.. code-block:: text

   flow: extract is up to date
   flow: eco is up to date
   patch -p1 -d build/fold/src --fuzz=0 --no-backup-if-mismatch < eco/fold.patch
   ...
   flow: synth is up to date
   flow: fold is up to date

So this run judged the same two databases as ``signoff-11``, and it is the first in which DRC ran on the
fold ECO's GDS.

The fold ECO's configuration
----------------------------

``signoff run signoff/kiviuq_amc_fold.toml -j 6 --record`` ran from 08:25 to 10:21, with the own checks
beside it. Its highest memory use, with the own checks, was 25.8 GB of the machine's 47 GB (one sample a
minute, at 08:36), so one configuration at a time fits where two side by side did not (``signoff-11``).
DRC took 6,954 s, against 8,962 s for release 1.2's in ``signoff-11``, where it shared the machine:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 406 s
           note: placement: frozen.except allows 5 changes
   PASS  lvs          11 of 11 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 6954 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 48 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kiviuq_amc_fold: 31 passed; not applicable: rebuilt, levels, record

DRC ran the kit's 862 KLayout rules on the ECO's GDS with no marker, and found no shape of the database
missing from the GDS and no cell differing between them. The 17 figures written to ``runs/signoff.csv``
are those of ``signoff-11``'s rerun, digit for digit, so the file did not change. Of the 101 figures in
the report, 99 equal those of ``signoff-11``'s rerun; the others are DRC's count (0, not run there) and
the RTL simulation's time (23.0 s against 22.4 s). The checks read: bench 15 of 15 (``8psk_r136`` at 136, ``qpsk_r136_a50`` a listed
miss), coverage 99.2% lines and 97.3% branches, mutants 27 of 30 and 15 of 20 control (survivors 0, 5,
12, 90, 96, 103, 105 and 106, those that *Kiviuq-AMC verification* lists), gatesim 22 of 22, equiv against
the patched synthesis (144,171 cells, 12,240 registers), rtl against the patched RTL (38 of 40,105
compare points on 20,000 random cycles), LVS 11 of 11, IR drop 0.051% at 85.0 mW. The fault
``fold_at_release_threshold`` was caught by ``test=rates``:

.. code-block:: text

   fold_at_release_threshold pass caught by bench:run/test=rates,cases=cases: BENCH FAIL: 3 errors, after: ERROR 2052053.7 ns [rates] 8psk_r136: 1 result registers differ from the model

The frozen table and the ECO's goals, as set before ``signoff-11`` from the cone's size:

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
     - signoff-12 (release 1.3)
   * - Setup, slow, func
     - +0.051059 ns
     - +0.051062 ns (``u_spectral.total[24]`` to ``moment[43]``)
   * - Hold, fast, func and shift
     - +0.016833 and +0.016818 ns
     - +0.016818 and +0.016803 ns
   * - Port skew ``clk``, slow, func
     - 0.359 ns
     - 0.359 ns
   * - Mean ``clk`` register arrival, slow and fast
     - 2.279 and 1.047 ns
     - 2.279 and 1.047 ns
   * - Clock pin slew at typical
     - 38.0 ps
     - 38.0 ps
   * - Placed cells, cell area
     - 88,255, 1,651,886 um²
     - 88,254, 1,651,873 um²
   * - Wire length, vias
     - 4,385 mm
     - 4,385 mm (4,385,018 um), 649,362 vias
   * - IR drop, power
     - 0.051%, 85.0 mW
     - 0.051%, 85.007 mW
   * - DRC
     - no violation
     - no violation (862 rules)
   * - LVS
     - 11 of 11
     - 11 of 11

Release 1.2's configuration
---------------------------

``signoff run signoff/kiviuq_amc.toml -j 6`` then ran alone on release 1.2's database (``signoff-10``'s,
unchanged) from 10:21 to 12:31, with DRC in 7,772 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 791 s
   PASS  drc          3 of 3 items passed, 7772 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kiviuq_amc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its 19 figures equal those that ``signoff-10`` recorded, so release 1.2 stays signed off, for the third
time on the same database.

Own checks
----------

Every own check of ``make signoff`` ran on the fold ECO's final database (the grade and trunk spacing
checks also on release 1.2's route step) and passed; all but the clock measurement ran beside the fold
ECO's configuration and had ended by 09:12, and the clock measurement read that configuration's
extraction after release 1.2's run:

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

The grade check ends with ``grade_check: 0 failed`` on the final and the route step's databases (2,237
clock nets: 601 trunk, 1,636 leaf). The spacing check finds 0 faults on 601 trunk nets (final) and 604
(route step), and reports the damaged copy's box (``FAIL clknet_split_4 _000088_ Metal3 gap 0.100 um``).
The four-state walk took 2,157 and 1,900 s of simulation on the two seeds and ended with all 17 results
known and equal on both. ``fold-unit`` ran the patched copy's unit benches and rate checks: ``line search
high rates: 32 of 36 cases found, 4 listed misses, 0 unexpected results``. The clock measurement found
the SRAM clocks 0.111 to 0.308 ns ahead of their read registers (seven SRAMs at three corners), with
the worst register clock pin slew 38.0 ps at typical, and rejected the
damaged copy (``FAIL register_slew_clk_typical 1 of 11508 pins over 150 ps (worst 1388.5 ps)``).

Hand-off views and the end of the run
-------------------------------------

``make handoff`` built the views from the fold ECO's database and this run's extraction and constraints
of its configuration, and read them back together: ``handoff_load: 0 failed`` (31 of 31 items, setup
WNS 0.051 ns with the constraints of ``func``, the netlist and its SPEF), and the copy with a truncated
LEF stopped with ``FAIL lef_read ODB-0292``. GDS, LEF, netlists, Liberty views and SDC are equal byte for
byte to those that ``signoff-11`` built; the three SPEF files differ from them only in their ``*DATE``
line.

``make signoff`` ended at 12:42 with status 0 after 4 h 17 min 56 s (``/usr/bin/time``: 54,581 s of user
time, 358% of a core on average, largest process 11.7 GB). Memory, sampled once a minute, peaked at 25.8
GB in use of 47 GB.

Verdict
-------

Release 1.3 (the fold ECO, commit ``f8adc97``) is **signed off in full**: the fold ECO's configuration
gives SIGNOFF PASS with ``frozen`` judged and passing and DRC run, release 1.2's configuration gives
SIGNOFF PASS, and every own check passes on the ECO's database, in one ``make signoff`` from a clean
checkout. What stays open is listed in the README; ``signoff/pending`` is empty.
