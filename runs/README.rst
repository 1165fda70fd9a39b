Runs
====

Each run is the flow of ``flow/flow.mk`` on the RTL as it stood when the run started, built in
``build/flow/results/ihp-sg13g2/kiviuq_amc/VARIANT``. Timing is from ``flow/report.tcl`` on the
placed database with the committed SDC in func mode: setup at the slow corner with the grade's derates
and uncertainty, hold at the fast corner, ideal clocks and placement parasitics. Hold is repaired at
placement in place-01 to place-05 (the stock step) and left to the clock tree from place-06 on. The
place-05 row is t8, and t7 reached -4.99 ns. From cts-01 on, clocks are propagated: the cts rows
give the tree step's own figures (placement parasitics, both corners in one session), route-01 the
route step's, and the signoff and eco rows the sign-off command's slack with its own extraction, setup at
the slow corner and hold at the fast one in ``func``. DRC is the count of the detailed router's checker. Cell
area counts standard cells only (no fill), and instances leave out the seven macros.

.. list-table::
   :header-rows: 1
   :widths: 12 9 16 10 10 9 9 7 13 11

   * - Run
     - Variant
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Instances
   * - synth-01
     - ci, hier
     - synthesis
     -
     -
     -
     -
     -
     - 1,070,800
     - 64,614
   * - place-01
     - base
     - setup repair at placement
     - -6.57
     - -186.1
     - 0.00
     -
     -
     - 1,359,539
     - 94,751
   * - place-02
     - t3
     - setup repair at placement
     - -5.33
     - -61.6
     - 0.00
     -
     -
     - 1,227,429
     - 76,726
   * - place-03
     - t4
     - setup repair at placement
     - -4.51
     - -76.1
     - 0.00
     -
     -
     - 1,278,199
     - 80,545
   * - place-04
     - t5
     - setup repair at placement
     - -4.05
     - -244.4
     - 0.00
     -
     -
     - 1,289,015
     - 82,240
   * - place-05
     - t7, t8
     - setup repair at placement
     - -2.69
     - -424.1
     - 0.00
     -
     -
     - 1,324,976
     - 77,393
   * - place-06
     - ci
     - setup repair at placement
     - -1.54
     - -121.3
     - -0.72
     -
     -
     - 1,320,836
     - 76,571
   * - place-07
     - place07
     - setup repair at placement
     - 0.00
     - 0.0
     - -0.71
     -
     -
     - 1,187,889
     - 80,996
   * - cts-01
     - cts1
     - clock tree and repair
     - -0.24
     - -1.27
     - 0.02
     -
     -
     -
     -
   * - cts-03
     - cts3
     - clock tree and repair
     - -0.08
     - -0.16
     - 0.03
     -
     -
     -
     -
   * - route-01
     - cts1
     - GDS
     - -0.11
     -
     - -0.31
     - 0
     - 0
     -
     -
   * - stitch-01
     - base
     - scan stitch
     - -0.05
     - -0.29
     -
     -
     -
     -
     -
   * - cts-05
     - cts4
     - clock tree and repair
     - -0.04
     - -0.09
     - 0.02
     -
     -
     -
     -
   * - signoff-01
     - base
     - GDS and sign-off
     - -0.452
     - -12.22
     - -0.058
     - 0
     - 0
     - 1,600,020
     - 84,613
   * - eco-01
     - base_eco
     - ECO, GDS, timing sign-off
     - -0.302
     - -9.45
     - -0.018
     - 0
     - 0
     -
     -
   * - eco-02
     - scratch
     - ECO on sign-off's extraction
     - -0.091
     - -0.33
     - -0.013
     - 0
     - 0
     -
     -
   * - signoff-02
     - base_eco
     - clean ``make signoff``
     - -0.285
     - -1.47
     - 0.008
     - 0
     - 0
     - 1,620,880
     - 85,898
   * - signoff-03
     - base_eco
     - GDS, sign-off without DRC
     - -0.141
     - -0.71
     - 0.019
     - 0
     - 0
     - 1,622,389
     - 86,719
   * - eco-03
     - scratch
     - second ECO round
     - -0.161
     - -1.07
     - -0.128
     - 0
     - 0
     -
     -

   * - grt-01
     - base
     - global route
     - -0.007
     -
     - -0.058
     - 0
     -
     -
     - 85,724
   * - cts-06 to cts-09
     - hclock
     - clock tree and repair
     - 0.016
     -
     - 0.030
     -
     -
     -
     -
   * - grade-01
     - hgrade
     - global route, leaf pass
     - -0.07
     - -0.24
     - -0.16
     - 0
     -
     -
     -
   * - signoff-04
     - base_eco
     - clean ``make signoff``
     - -0.334
     -
     - -0.189
     - 0
     - 297
     - 1,648,747
     - 88,129
   * - eco-04
     - c2b_eco
     - ECO with clock nets rerouted
     -
     -
     -
     -
     - 0
     -
     -
   * - signoff-05
     - c2b_eco
     - sign-off without DRC
     - -0.286
     - -1.17
     - -0.024
     - 0
     - 0
     - 1,648,747
     - 88,129
   * - chains-01 T1
     - trial-chn
     - clock tree and repair, chains removed
     - -0.05
     - -0.08
     - 0.03
     -
     -
     -
     -
   * - chains-01 T5
     - trial-stk
     - global route, Metal4 clock estimate
     - -0.251
     -
     - 0.03
     -
     -
     -
     -
   * - eco-05
     - te_eco
     - ECO, sign-off timing and electrical only
     - -0.186
     - -0.75
     - 0.036
     -
     - 0
     -
     -
   * - signoff-06
     - base_eco
     - clean ``make signoff``
     - -0.113
     - -0.11
     - 0.055
     - 0
     - 0
     - 1,653,786
     - 88,425
   * - eco-06
     - e6_eco
     - ECO removing chains, sign-off timing and electrical only
     - 0.063
     - 0
     - 0.052
     -
     - 0
     -
     -
   * - eco-07
     - pt_eco
     - ECO trimming the register tree's delay chain, sign-off timing, clocks and electrical only
     - 0.054
     - 0
     - 0.023
     -
     - 0
     -
     -
   * - signoff-07
     - base_eco
     - clean ``make signoff``, SIGNOFF PASS
     - 0.054
     - 0
     - 0.023
     - 0
     - 0
     - 1,651,919
     - 88,255
   * - layers-01
     - base
     - clock layer passes on signoff-07's routed database, own grade check only
     -
     -
     -
     -
     - 0
     -
     -
   * - eco-08
     - e08k_eco to e12_eco
     - the ECO with the clock network kept or held, on signoff-07's routed database
     -
     -
     -
     -
     -
     -
     -
   * - signoff-08
     - base_eco
     - clean ``make signoff`` with the clock layer passes after the ECO, cut off in its DRC; routing FAIL (6 spacing faults)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-09
     - base_eco
     - clean ``make signoff`` at ``970cd09``, SIGNOFF PASS; release 1.1
     - 0.051
     - 0
     - 0.014
     - 0
     - 0
     - 1,651,886
     - 88,255
   * - layers-02
     - x1 to x4
     - the clock layer passes with the held nets' wire patches, on signoff-09's databases (x4)
     - 0.051
     - 0
     - 0.017
     -
     - 0
     - 1,651,886
     - 88,255
   * - layers-03
     - t1, t2
     - the trunk spacing pass on signoff-09's final database (t2: 0 gaps, 0 router violations)
     -
     -
     -
     -
     - 0
     -
     -
   * - signoff-10
     - base_eco
     - clean ``make signoff`` at ``93d2eb8`` with the clock layer and spacing passes, SIGNOFF PASS and every own check; release 1.2
     - 0.051
     - 0
     - 0.017
     - 0
     - 0
     - 1,651,886
     - 88,255
   * - fold-01
     - model
     - the line search's -3 dB width over 4,896 model cases at Rs 112 to 176 bins; fold threshold 127
     -
     -
     -
     -
     -
     -
     -
   * - fold-02
     - t1 to t5
     - the fold ECO on signoff-10's final database (t5: 0 router violations, frozen check passes)
     -
     -
     -
     -
     - 0
     -
     -
   * - signoff-11
     - base_eco_fold
     - ``make signoff`` at ``15aaaa9`` from release 1.2's build; release 1.2 SIGNOFF PASS again; the ECO 30 checks passed, DRC not run; built release 1.3
     - 0.051
     - 0
     - 0.017
     - 0
     - 0
     - 1,651,873
     - 88,254
   * - signoff-12
     - base_eco_fold
     - ``make signoff`` at ``f8adc97``, the configurations one after the other; the ECO SIGNOFF PASS with DRC; release 1.2 SIGNOFF PASS; own checks pass; the release 1.3 run
     - 0.051
     - 0
     - 0.017
     - 0
     - 0
     - 1,651,873
     - 88,254
   * - signoff-13
     - base
     - ``make signoff`` at ``0d9db94`` from an empty build folder, release 2.0 with spares; routed clean, then stopped at the sign-off extraction on two spare tie nets
     -
     -
     -
     - 0
     - 0
     - 1,683,765
     - 91,101
   * - spares-01
     - base_eco
     - working tree, release 2.0 with spares, FLOW_CORES=8; ECO on signoff-13's route; sign-off without DRC: 28 checks pass, setup fails
     - -0.726
     - -1.098
     - 0.044
     - 0
     - 0
     - 1,687,826
     - 91,349
   * - eco-09
     - base_eco
     - working tree at ``1caba5d``, FLOW_CORES=8; ECO with wire loads on its new nets, on signoff-13's route; sign-off without DRC: 28 checks pass, setup fails
     - -0.023
     - -0.062
     - 0.046
     - 0
     - 0
     - 1,687,856
     - 91,349
   * - eco-10
     - base_eco
     - ECO's setup margin 0.12 ns; its repair stopped at +0.011 ns in its own timing, run stopped in the router
     -
     -
     -
     -
     -
     -
     -
   * - signoff-14
     - base_eco
     - ``make signoff`` at ``1caba5d`` from an empty build folder, one ECO round; its ECO database is eco-09's byte for byte
     - -0.023
     - -0.062
     - 0.046
     - 0
     - 0
     - 1,687,856
     - 91,349
   * - eco-11
     - base_eco
     - clone of the working tree, second ECO round on eco-09's first round (``d7fb63f``); sign-off's layout and timing checks: setup and hold met
     - 0.013
     - 0
     - 0.070
     - 0
     - 0
     - 1,688,236
     - 91,371
   * - signoff-15
     - base_eco
     - ``make signoff`` from an empty build folder, flow and command as at ``584d7cd`` (two ECO rounds), release 2.0's run; one setup endpoint misses
     - -0.007
     - -0.007
     - 0.074
     - 0
     - 0
     - 1,688,339
     - 91,378
   * - eco-12
     - base_eco
     - second ECO round at a setup margin of 0.10 ns on signoff-15's first round (``8f7b314``); sign-off's layout and timing checks
     - 0.030
     - 0
     - 0.074
     - 0
     - 0
     - 1,688,394
     - 91,378
   * - signoff-17
     - base_eco
     - ``make signoff`` from an empty build folder at ``d3015d1``, SIGNOFF PASS; own grade check fails on one trunk net on each database
     - 0.020
     - 0
     - 0.057
     - 0
     - 0
     - 1,689,304
     - 91,065
   * - layers-04
     - t1 to t3
     - the clock layer passes' ladder on signoff-17's route step and second ECO round databases and signoff-18's first round (grade check passes on all three)
     -
     -
     -
     -
     - 0
     -
     -
   * - signoff-18
     - base_eco1
     - ``make signoff`` at ``46dc6b6`` on signoff-17's stages, stopped in the first ECO round's trunk pass (memory)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-19
     - base_eco
     - ``make signoff`` at ``9e087f3`` on signoff-17's stages up to global route, SIGNOFF PASS and every own check; release 2.0
     - 0.020
     - 0
     - 0.074
     - 0
     - 0
     - 1,688,718
     - 91,031
   * - signoff-20
     - base_eco
     - ``make flow-extract`` at ``ef51b97`` from an empty build folder, then ``make signoff`` at ``b23d8cb``: the ECO's clock transition step, SIGNOFF PASS and every own check; release 2.1
     - 0.020
     - 0
     - 0.073
     - 0
     - 0
     - 1,688,541
     - 91,023

The RTL grew between runs (9,792 flops in place-01 and place-02, 10,238 in place-03, 10,239 in place-04 and place-05, 10,240 in
place-06),
so the rows compare flows only roughly. The records:

- ``synth-01.rst``: cell count of the trial synthesis, by unit, and the expected placed count
- ``place-01.rst``: one tie per pin and open scan pins
- ``place-02.rst``: the scan enable held by case analysis in the flow
- ``place-03.rst``: ripple increments from ABC, macro ties and the early sign-off ports
- ``place-04.rst``: a tighter ABC target that changed nothing, and fanout trees of the smallest buffer
- ``place-05.rst``: free buffer sizes, ABC's speed script and the rebuffer chains of setup repair
- ``place-06.rst``: the committed flow from a clean build, with the CI run time and the early sign-off
- ``place-07.rst``: the arithmetic units pipelined, setup met at placement
- ``stitch-01.rst``: scan chains stitched by location, with the chain check and the shift simulation
- ``cts-01.rst``: the first clock tree, and what set its insertion delay and skew
- ``cts-03.rst``: the clock gates at their registers, SRAM clocks off the builder's tree
- ``cts-05.rst``: SRAM clocks ahead of their read registers
- ``route-01.rst``: the first routed database, with the layout checks of the sign-off command
- ``signoff-01.rst``: the first whole pass to GDS and sign-off, on the frozen RTL
- ``eco-01.rst``: the timing ECO on the routed database, and the supply check alone
- ``eco-02.rst``: the ECO reading sign-off's own extraction
- ``signoff-02.rst``: the first ``make signoff`` from a clean checkout
- ``signoff-03.rst``: flops keep their RTL names, scan ports buffered, antennas repaired after the ECO
- ``eco-03.rst``: a second ECO round, not adopted
- ``grt-01.rst``: the tree walk's register stage at global route
- ``cts-06.rst``: registers kept off the tree's upper levels (cts-06 to cts-09)
- ``grade-01.rst``: the clock leaf nets routed again below Metal4
- ``signoff-04.rst``: a clean ``make signoff`` whose ECO opened 150 clock nets
- ``eco-04.rst``: the ECO routes every clock net again
- ``signoff-05.rst``: the ECO of eco-04, judged without DRC
- ``chains-01.rst``: rebuffer chains after the tree, the clock wire estimate and the global-route repair
- ``eco-05.rst``: buffers at macro output pins and the ECO's own hold margin
- ``signoff-06.rst``: a clean ``make signoff``, SIGNOFF OPEN on one setup path and the port skew; the release 1.0 run
- ``eco-06.rst``: the global-route step's rebuffer chains removed in the ECO
- ``eco-07.rst``: the register tree's root delay chain trimmed in the ECO to the extracted arrivals
- ``signoff-07.rst``: a clean ``make signoff`` with that ECO, SIGNOFF PASS
- ``layers-01.rst``: clock nets on the wrong layers routed again by themselves after the route step
- ``eco-08.rst``: why kept clock wires came out open, and the ECO with the clock nets held
- ``signoff-08.rst``: a clean ``make signoff`` with the clock layer passes after the ECO, cut off; 6 spacing faults
- ``signoff-09.rst``: a clean ``make signoff`` without the passes after the ECO; the release 1.1 run
- ``layers-02.rst``: the passes' spacing faults traced to the held nets' missing wire patches, and the fix
- ``layers-03.rst``: trunk nets closer than their rule's spacing at tapered via stacks, and the spacing pass
- ``signoff-10.rst``: a clean ``make signoff`` with the passes after the ECO and the spacing pass, signed off in full; the release 1.2 run
- ``fold-01.rst``: the -3 dB width near half the sample rate, and the fold ECO's threshold
- ``fold-02.rst``: the fold ECO on release 1.2's final database, with every other net held
- ``signoff-11.rst``: ``make signoff`` with the fold ECO; release 1.2 passes again, the ECO passes all but DRC, which did not run
- ``signoff-12.rst``: ``make signoff`` with the two configurations one after the other; the ECO passes with DRC; the release 1.3 run
- ``signoff-13.rst``: release 2.0's first ``make signoff`` from an empty build folder, stopped at the extraction
- ``spares-01.rst``: release 2.0 with spare clusters in the working tree, the cut tie nets and their rewrite, the ECO and a sign-off run
- ``eco-09.rst``: wire loads on the ECO's new nets (``eco-09``), and a wider setup margin that the ECO cannot reach (``eco-10``)
- ``signoff-14.rst``: release 2.0's first ``make signoff`` from an empty build folder that ran to its end, with one ECO round
- ``eco-11.rst``: a second ECO round, five tries that route only the changed nets and the one that runs the same ECO again
- ``signoff-15.rst``: release 2.0's ``make signoff`` from an empty build folder with two ECO rounds; one setup endpoint misses by 6.5 ps; the hand-off views' SDF mended
- ``eco-12.rst``: the second ECO round with a setup margin of 0.10 ns on signoff-15's first round
- ``signoff-16.rst``: release 2.0 with the 128-point repairs and the clear paths timed; the false path into core registers, the reset branches, and the exception that hung the clock tree stage; stopped before sign-off
- ``signoff-17.rst``: release 2.0's ``make signoff`` from an empty build folder at ``d3015d1``, SIGNOFF PASS, own grade check failing on one trunk net; the paths through the clears at each stage, the command's timing, the clock measurement and the hand-off views
- ``layers-04.rst``: why the clock layer passes of signoff-17 left one trunk net below Metal4 on each database, the ladder of retries that mends both on copies, and the first ECO round of the stopped run signoff-18
- ``signoff-19.rst``: release 2.0's run, ``make signoff`` with the clock layer passes' ladder on signoff-17's stages up to global route (``signoff-18``, stopped in its first ECO round, is in ``layers-04.rst``); SIGNOFF PASS and every own check, the clock measurement and the hand-off views
- ``signoff-20.rst``: release 2.1's run from an empty build folder, with the four leaf buffer inputs of release 2.0 over the clock transition limit, the measurement that now fails on them and the ECO step that eases their net; SIGNOFF PASS and every own check, the clock measurement and the hand-off views

``signoff.csv`` is written by ``signoff run --record``, which ``make signoff`` calls; its ``kiviuq_amc``
rows are those of ``signoff-20`` (release 2.1, signed off; earlier releases' rows are in the file's
history) and its fold ECO rows those of ``signoff-11``'s rerun, which
``signoff-12`` wrote again unchanged. The release notes (``release-1.0.rst`` to ``release-2.1.rst``) name each release's run.

Pictures (``place-NN.png``) are made by ``make flow-picture`` from each run's placed database.
