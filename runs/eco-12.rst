eco-12: a setup margin of 0.10 ns in the second ECO round
==========================================================

Run ``signoff-15``, release 2.0's run from an empty build folder, missed setup at the slow corner by
6.5 ps on one endpoint: ``u_fft.u_twiddle1.cos_angle[1]`` to ``sin_digit_n[2][0]``, -0.0065 ns. Its second
ECO round had ended its setup repair at +0.057 ns in its own timing, with sign-off's extraction of the
first round's result:

.. code-block:: text

   ECO start
   worst slack max -0.02
       final |       0 |       3 |        0 |      0 |     5 |    +0.0% |    0.057 | ...
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO: 2464 nets to route again, 2234 of them clock nets

The round then routes every clock net again with the nets of its changed cells, and those routes move
the clock arrivals: sign-off read the path 64 ps below what the repair had left, and the next endpoint
(``im_sum_q[26]``, the repair's last worst at +0.057 ns) at +0.008 ns. The 0.05 ns margin that the ECO
keeps for those routes was set for the first round; the second round's routes move as much.

The run
-------

The second round alone, at 0.10 ns, from ``signoff-15``'s own first round and sign-off's extraction of
it (the build folder's ``base_eco1`` results, reports and extraction, linked into a clone of commit
``584d7cd`` with the change of commit ``8f7b314`` in its working tree), with ``FLOW_CORES=8``, the count of the
release run, while that run's sign-off command ran beside it:

.. code-block:: text

   ECO: setup margin 0.1 ns
       final |       0 |      12 |        0 |      0 |    10 |    +0.0% |    0.101 | ... u_tree.decoded_below_mask\[9\]$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO: 2509 nets to route again, 2234 of them clock nets

The margin is reached by sizing and pin swaps alone, which run ``eco-10`` could not do at 0.12 ns in the
first round, where many more endpoints lay below it. The clock layer passes after it routed 10 leaf and
39 trunk nets again, with no open, router violation, antenna or spacing fault and none left on the wrong
layers.

Sign-off's checks on its result (``signoff run --only``, its own output folder):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  slack        42 of 42 items passed, 301 s
   figures: period_ns=7.3 setup_slack_ns=0.030256 hold_slack_ns=0.074008

A second ``--only`` run of the layout and timing checks on the same result:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  parasitics   3 of 3 items passed, 333 s
   PASS  slack        42 of 42 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  sdc          23 of 23 items passed, 566 s
   PASS  routing      6 of 6 items passed, 629 s
   PASS  macros       11 of 11 items passed, 629 s
   PASS  lvs          11 of 11 items passed, 911 s
   SIGNOFF PARTIAL kiviuq_amc (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, drc, corners, rebuilt, levels, goals, faults, record

Of the own checks, ``grade`` and ``trunk-spacing`` pass on it. ``spares`` did not run to its verdict:
its ``legalized`` item reads the base variant's legalized database, which the experiment's folder did not
hold (``basic_ios::clear: iostream error`` at ``scripts/check_spares.tcl`` line 440, after its
``clusters``, ``placement``, ``ties``, ``outputs`` and ``scan and clock`` items had passed). DRC, IR drop,
power, the chain, four-state, scan shift and clock measurement checks did not run on it.

Commit ``8f7b314`` makes 0.10 ns the second round's margin (``ECO2_SETUP_MARGIN`` in ``flow/flow.mk``)
and leaves the first round at 0.05 ns, so a run from an empty build folder reaches the same first round
as ``signoff-15`` and, the flow repeating exactly at a fixed thread count, this second round. That run
has not been made; it is release 2.0's next run.
