Kiviuq-AMC design review
========================

The plan was reviewed once before design work, from the requirements and the plan alone. The review
worked concrete cases through it by reading and arithmetic against the PDK's views, and no flow or
simulation was run for it. Every finding was fixed in the plan before the RTL was written, and
*Kiviuq-AMC specification* carries the fixes. Faults found later, in the work or by a second review of
the plan, are added below the review's own rows. Rows S1 to S5 are from a review of the plan for release
2.0 (spare cells and the pinned outline), made the same way before that work, from the requirements, the
plan, release 1.3's flow and checks and the PDK's views.

A top-level testbench run is named by its argument (``test=NAME``), a unit testbench by the script that
runs it, and a flow run by its record in the runs folder. The top-level verdicts are from a ``signoff``
bench check of run ``signoff-07``, in which all 11 runs pass. *Kiviuq-AMC verification*, section
Results, gives the runs and the failures that came before the fixes below. A unit testbench result is the one
its unit page reports. A row that says planned has no such test or run yet, and a row whose run fails says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - QPSK at Rs = 32 bins with roll-off 0.35 is in band for \|k\| <= 21, so an envelope mask on the
       power spectrum's axis hides the symbol-rate line at bin 32
     - serious
     - The line search works on the envelope spectrum's own axis, centred on DC, one half, from the DC
       guard to B
     - ``test=rates`` (passes) and the line search unit testbench (``tests/unit/run_post.sh``). See also
       F1
   * - R2
     - A word addressed in cycle t reaches the read register at t+2, so pointers 128 apart give a delay of
       130 and every bin is wrong
     - serious
     - Superseded by R12 (delay lines count samples)
     - FFT unit testbench (``tests/unit/run_fft.sh``), impulses at n = 0, ``FFT_POINTS``/2 and /4 at 256
       and 128 points
   * - R3
     - A CW tone puts every sample in one amplitude bin, so the write of sample n and the read of sample
       n+2 meet on one address of a macro without conflict handling
     - serious
     - Compare with the updates in flight and forward the count instead of reading. The 2-port wrapper
       asserts that no read and write meet on one address
     - ``test=levels`` (passes), the histogram unit testbench (``tests/unit/run_stats.sh``) with every
       distance between equal bins, and the same-address assertion live in every run
   * - R4
     - Nothing read the phase histogram, so QPSK and 8PSK gave equal features, and a carrier offset of one
       bin flattens the histogram over a collection
     - serious
     - Phase statistics unit (2nd, 4th and 8th harmonics) and a ``PHASE_STEP`` ramp subtracted before
       binning
     - ``test=phase`` (passes), and the CORDIC and phase statistics unit testbenches
   * - R5
     - \|X\|² reaches 2\ :sup:`31` and 64 frames need 38 bits, so a strong DC bin wraps after 16 frames.
       A fixed full-scale envelope shift gives zero at -20 dBFS
     - moderate
     - Accumulate \|X\|² >> 6 with saturation, configurable ``ENV_SHIFT`` and ``AMP_SCALE``
     - ``test=levels`` (passes), and the accumulator and window unit testbenches. The spectrum flag cannot
       be set with 16-bit FFT words, so only the envelope flag is seen set
   * - R6
     - An ``in_sync`` every 1,000 samples cut frames, the drain waited for samples that may never come, a
       64-bit node could not be written over 32-bit data, and a 4-byte read could tear
     - moderate
     - Free-running grid during a collection with a flag, self-advancing drain, 64-bit staging register,
       whole-word capture on the second address byte
     - ``test=workload``, ``test=regs`` and ``test=stream`` (pass), with ``in_sync`` off the grid,
       ``in_valid`` stopped after the last frame, table read-back and a read during the results copy
   * - R7
     - The east strip (404 x 374 um) needed at least 250,000 um² for FFT stages 3 to 8, 165% full
     - serious
     - FFT stages 3 to 8 and all twiddle multipliers from x = 1,100 um east plus the east strip, and a
       region area table with no region above 60% after growth
     - Run ``place-04``: the region check passed with the main band at 58.3% before the clock tree.
       Runs ``route-01`` and ``signoff-01``: global route without overflow, Metal2 at 50% and Metal3 at
       53% of their reduced capacity
   * - R8
     - The macro gap is at x = 823 um, not at the core's centre, and the tree table ends at 1,627 um, past
       the other rows
     - moderate
     - Positions stated as they are
     - The floorplan check passes on the global placement in CI, and on the stitched placement in ``stitch-01``
       (415 items) and in ``make signoff`` (``own-floorplan``)
   * - R9
     - Metal5 stripes must land on each macro's bands (the table's ``VDDARRAY!`` is 18.9 um tall), the die
       is held to 1.6:1, hold and tie cells count in the channels, placed utilization nears 60%, and the
       3% drop needs stated feed points
     - minor
     - Stripes placed from each LEF, die held to 1.6:1, hold and tie cells in the region table, 52% held at
       the floorplan, chip straps stated in *Kiviuq-AMC integration notes*, section Power
     - Run ``signoff-01``: grid passes, and ir on the same database passes at 0.058% with the stated
       feed points (``eco-01``)
   * - R10
     - A ring reset clears the ring's toggle while the core keeps its copy, giving a false start, and a core
       reset mid-window leaves the ring waiting forever
     - serious
     - Four-phase level handshakes, each domain takes the other's synchronized reset, drops its half to idle
       and refuses new requests
     - ``test=reset_ring`` and ``test=reset_core`` (pass), each reset at 400 ns across a start, a table
       write and a classification, with an access in the first cycle after release, and the ring node
       unit testbench sweeps
   * - R11
     - ``ring_rst_n`` falls 0.2 ns before the core's capturing edge, so reset snapshot flops give the core a
       mix of old and reset bits. Likewise the tree staging and the results shadow
     - serious
     - Crossing data registers take no reset and load only while their request is low
     - ``test=results_copy`` and ``test=reset_ring`` (pass), and the ring node unit testbench sweeps with
       every captured word checked
   * - R12
     - With a gap in ``in_valid`` after sample 100, sample 101 took slot 100, and two butterflies went
       wrong in each SRAM stage for every gap
     - serious
     - Each sample reads its slot on arrival and writes back to the same slot, and flop delays advance on
       the FFT's own advance
     - FFT unit testbench, runs ``gaps`` at 256 and 128 points, and ``test=stream`` (passes) with random
       gaps and a gap right before the last sample
   * - R13
     - A node reset mid-packet cut a write, the next node took bytes of the following packet as data, and
       every later node stayed misframed
     - serious
     - Idle cycle between packets, byte count cleared on idle, act only on a complete run of seven bytes
     - ``test=reset_ring`` (passes), a ring reset inside a packet for node 3, then a clean access, and the
       ring node unit testbench
   * - R14
     - After a ring reset 100 us into a classification, software started again, and the old classification's
       results were taken as the answer
     - moderate
     - Results of a classification during which the ring was reset are discarded (``DISCARDED``), and a
       start dropped by a core reset sets ``ABORTED``
     - ``test=reset_ring`` and ``test=reset_core`` (pass), with ``DISCARDED`` and ``ABORTED``, and the
       ring node unit testbench
   * - R15
     - Shifted data drove ``MEN``, ``WEN`` and addresses, giving random accesses, about 1.5 collisions per
       1,000 shift cycles and a corrupted tree table
     - moderate
     - The wrappers hold ``MEN`` low while ``scan_en`` is 1, and the collision assertion is off in
       ``scan_mode``
     - Scan shift simulation through every chain with every SRAM compared before and after: passes on
       the routed database (``signoff-01``)
   * - R16
     - Envelope shift without saturation wraps into false lines, a walk past 64 nodes, a bad feature index
       or a never-loaded table had no defined outcome, and an asynchronous reset of SRAM enables can write a
       random word
     - minor
     - Saturation, error class 0xF with the tree error bit, ``TABLE_LOADED``, SRAM enables that change only
       on clock edges
     - ``test=tree_errors`` and ``test=reset_core`` with the table compared (pass), the tree unit
       testbench, and the four-state walk on an unloaded table (``make own-fourstate-walk``), which ends
       with every result known and equal on two fill seeds on the routed netlist of ``signoff-03`` and on
       the ECO database of ``signoff-07`` (pass)
   * - R17
     - A node leaving reset took the tail of a cut packet as a command, 400 ns spans 54 core edges and not
       55, delays at 128 points are 64 and 32, ``CORE_IN_RESET`` can be missed by polling, a window read
       in the last idle cycle met the histogram clear, an unconverged ring fit must end, and the SRAM read
       path has only about 1.1 ns
     - moderate and minor
     - Wait for ``ring_in_valid`` low after reset, delays as ``FFT_POINTS``/2 and /4, sticky ``ABORTED``,
       start waits for an open window operation, at most 8 fit iterations, read registers at ``DOUT``
       with the macro clock no later
     - ``test=regs`` (start behind a window read) and ``test=reset_ring`` (pass), FFT unit testbench at 128
       points, ring fitter unit testbench (noise-only histograms), and sign-off's setup at the slow corner:
       every SRAM read path meets it in ``signoff-06`` (worst +0.063 ns) and ``signoff-07`` (worst +0.086
       ns, tree table ``A_DOUT[29]``)
   * - F1
     - Found since the review. The continuous part of the envelope of pulse-shaped PSK is a hump near Rs/2
       that rises above the symbol-rate line, so the largest bin of the range misses it (QPSK, Rs 32,
       α 0.35, 25 dB gives bin 16). Over 1,920 measured spectra it found 580 lines
     - serious
     - The line search takes the bin that stands out most above the mean of the bins two away, at 1.5
       times that mean at least, which finds 956 of the 1,920. Lines at roll-offs of 0.25 and below, BPSK
       up to 0.35 and Rs = 8 bins stay too weak to see, and a miss reports a strength below about 2.
       The second review took this rule up again (F3)
     - Line search unit testbench (56 cases) and ``tests/unit/line_rate_check.py`` (96 cases, misses
       listed with their reason), both through ``tests/unit/run_post.sh``, and ``test=rates`` (passes)
   * - F2
     - Found since the review. A ring reset during a classification leaves the core finishing a run whose
       results it will discard. A core reset that lands within about two ring cycles after the ring
       leaves its own reset can clear the core's discard flag before the ring has seen it, so that run
       ends with STATUS clear and no ``ABORTED``, although the interface promises ``ABORTED`` for every
       classification that a core reset drops
     - moderate
     - The cause was the ring's synchronizers of ``core_rst_n`` and ``discard_busy``, which the ring reset
       held at their reset values, so for two ring cycles after the release the ring saw the core in reset
       and could not learn of the run. Both now keep sampling through the ring reset, and ``ABORTED`` is set
       whenever ``rst_n`` falls after the ring has left its own reset
     - Ring node unit testbench (``tests/unit/run_ctrl.sh``), a core reset at 51 points from 100 ns before
       to 300 ns after the ring release in a discarded run. Before the fix 6 points failed, 6.7 to 46.2 ns
       after the ring left reset, with ``STATUS`` 0x00. It passes now: all 28 points after the ring left
       reset end with ``ABORTED``
   * - F3
     - Found by the second review. QPSK at 4 samples per symbol (Rs = 64 bins) with roll-off 0.2: the
       continuum of the envelope below Rs outweighs the line, and the search reports bin 41, where the
       line bin is only 0.94 times the mean of its side bins
     - serious
     - None found. The line is missing from the fourth-power envelope itself (0.70 to 1.43 times its
       side mean in floating point over twelve symbol sequences), and no other local rule that we tried
       finds it or does better overall, so the rule stays as F1 left it. The same holds at Rs = 160
       bins (F5)
     - Open. ``test=rates`` (``qpsk_r64_a20`` and ``qpsk_r160_a20``, listed misses that must keep
       missing) and ``tests/unit/line_rate_check.py`` (the same cases, listed with their reason)
   * - F4
     - Found by the second review. 8PSK with an offset of 0.3125 bin (0.0012 cycles a sample) and no
       ramp turns 40 times in a collection, which flattens the phase histogram (``HARM_8`` 246 against
       16,534 without the offset), and software cannot set ``PHASE_STEP`` for an offset that it does not
       know
     - serious
     - ``PHASE_DELAY`` register: the CORDIC unit subtracts the phase bin of the tagged sample D earlier,
       so a constant offset only rotates the histogram. With D = 8, one symbol, ``HARM_8`` is 12,204 and
       the tree gives 8PSK
     - ``test=phase`` (``8psk_drift`` and ``8psk_drift_delay``, pass), ``test=regs`` (reset value and
       write mask, passes), and the CORDIC unit testbench (``tests/unit/run_stats.sh``) with five
       collections that set the delay
   * - F5
     - Found by the second review. At 1.6 samples per symbol (Rs = 160 bins, roll-off 0.35) the envelope
       line shows at its alias, bin 96, in the half that is searched, and the block reported 96
     - serious
     - When the -3 dB width is above ``FFT_POINTS``/2, the line search reports ``FFT_POINTS`` minus the
       bin that it found, which gives 160. The width comes out a few bins below Rs, so rates from 128 to
       about 140 bins can still be reported at their alias. Release 1.3, the fold ECO, folds from a width
       of 128 (above ``FFT_POINTS``/2 - 1). The widths of rates below and above 128 overlap by 19 bins
       (run ``fold-01``), and that is the lowest threshold that loses no case of release 1.2, so it gains
       only the cases at a width of exactly 128
     - ``test=rates`` (``qpsk_r160``, passes), the line search unit testbench (fold at widths 128, 129,
       256 and all ones) and ``tests/unit/line_rate_check.py --high`` (31 of 36 within one bin, the five
       misses at Rs = 136). With the fold ECO's patch: ``8psk_r136`` in ``test=rates`` and
       ``test=rates_odd`` reports 136 (release 1.2's RTL reports 120 from the even start), ``qpsk_r136_a50``
       stays a listed rate miss (widths 121 and 127), the unit bench folds at 127 and 128, ``--high``
       finds 32 of 36 and lists the four misses with their widths, and the fault
       ``fold_at_release_threshold`` of the ECO's configuration puts the old threshold back and fails
       ``test=rates``
   * - F6
     - Found by the second review. Both resets were asserted at once through the clear pins, between clock
       edges. A core reset pin that falls 2 ns before the edge that ends a window write to node 20 reaches
       the table's address and enable flops inside their setup time, so they can resolve apart and write
       node 20's word into node 0. A ring reset pin that falls while the seventh byte of a forwarded packet
       is on the ring outputs clears ``ring_out_data`` before the edge, and a next node that still takes
       valid counts seven bytes and acts on a wrong one. Static timing checks neither, and a simulation
       that changes the resets on clock edges shows neither
     - serious
     - Each reset synchronizer now asserts on its clock as well. The pin feeds only the first of two flops
       without a clear, so every register of the domain sees its reset just after an edge, and static
       timing checks the recovery and removal arcs and the paths to the SRAM pins and the ports. A reset
       takes effect on the second rising edge after its pin falls, which the interface now gives
     - ``test=reset_core`` (a core reset pin 2 ns before a ``clk`` edge in each of 24 cycles of a window
       write to node 20, with samples flowing and all 64 nodes read back) and ``test=reset_ring`` (a ring
       reset 1 to 16 ns before the edge on which the next node takes byte 4, 5, 6 or 7 of a forwarded
       packet, with a next-node model), both passing. Every run checks that the outputs change only on
       rising edges of their clock. Before the fix the two runs failed 53 and 136 times, on outputs that
       changed between edges and on samples and packets cut before the edge that the interface now gives.
       The table survived even then, since a zero-delay simulation cannot show the setup race
   * - S1
     - A cluster's spare inputs tied to one tie-high and one tie-low put at least 14 inputs on one tie,
       against the PDK's fanout limit of 8, and the flow's tie fanout repair is off, so the electrical
       check fails in every cluster
     - serious
     - Four ties in every cluster. One tie-high holds the flop's reset and both inputs of both NAND2 (5
       inputs), and three tie-lows hold the other 23, so no tie drives more than 8
     - The spare check (``make own-spares``) counts 616 ties driving 4,312 spare inputs, at most 8 each,
       on the stitched placement of run ``spares-01``. The command's electrical check passes on the
       ECO's database of ``spares-01`` (19 of 19 items, fanout at most 8). Both pass again on release
       2.0's final database in its release run ``signoff-19``
   * - S2
     - The stitch stage traces every scan flop's clock to a port, so a spare flop's tied clock stops it,
       and the chain, floorplan and chain plan checks would find about 135 flops off the chains.
       Stitching the spares instead gives 7 x 1,547 + 1 x 1,546 and breaks the scan shift simulation
     - serious
     - The stitch stage and those checks leave ``spare_*`` flops out by name and count them against the
       plan, so the chains stay 8 x 1,530
     - The stitch stage's chain check gives 8 x 1,530 flops with the 154 spare flops left out (runs
       ``spares-01`` and ``signoff-13``). The chain plan and floorplan checks of CI pass on the global
       placement and reject a copy with a functional flop renamed into the spare prefix
       (``spare_c999_flop_0``) (rehearsal ``ci-24``). The own chain, floorplan and scan shift checks
       on the ECO's database of ``spares-01``, with the chain check's damaged copies, pass, and so do
       they on release 2.0's final database (8 x 1,530, run ``signoff-19``)
   * - S3
     - The fold threshold in the RTL means a new synthesis (the patched one had about 1,100 more cells),
       and the floorplan derived the die from the synthesized area. Above +0.57% the core gains a row and
       the die grows to 3,657,830 um², over the die-area goal of 3,640,000 um²
     - serious
     - Die, core, pins, macro places and grid pinned to release 1.3's, the new netlist's starting
       utilization reported against 52%, and placement, clock tree, routing and closure run anew
     - The floorplan check holds die and core to the pinned figures and rejects a copy grown by one row
       (rehearsal ``ci-24``). The new netlist starts at 52.14% (run ``signoff-13``). The command's
       die-area goal passes on the ECO's database of ``spares-01`` and on release 2.0's (3,639,275 um²,
       run ``signoff-19``)
   * - S4
     - A square grid of 140 um leaves no cluster row in one of the macro channels at about 42% of its
       offsets. A channel register at x = 1,000 um then routes round a macro, about 574 um, further than
       four of the spare gates drive within 1.0 ns
     - serious
     - One cluster row centred in each channel and a grid over the open bands. The reach is derived from
       the weakest spare, ``sg13g2_o21ai_1``, which drives 330 um into three loads, and is planned at
       280 um (*Kiviuq-AMC specification*, section Spare cells). The first estimate of about 370 um gives
       it 1.101 ns into three loads
     - The spare check's largest register-to-cluster distance along routable paths is 176.71 um against
       280 um on the stitched placement of run ``spares-01``, and the spare check passes on its ECO's
       database with the same figure and on release 2.0's final database with 171.18 um (run
       ``signoff-19``). ``scripts/spare_reach.tcl`` gives the reach and fails when the planned figure puts any
       spare above 1.0 ns
   * - S5
     - A cluster with its scan flop is about 180 um², so the spares take about 1.7% of the cell area with
       the ties and the delay cell, not 1.2%. ``dont_touch`` on the spares stops the clock tree builder on
       the flops. A cluster had no delay cell for a hold fix, and a metal-only ECO cannot add antenna
       diodes
     - minor
     - Area restated (210.47 um² a cluster with its ties), a delay cell in every cluster, spares locked
       after legalization instead of ``dont_touch``, and an antenna mended by a jumper to a higher layer
     - The spare check finds every cluster with its delay cell, locked, and every spare where
       legalization put it, on the ECO's database of run ``spares-01`` and on release 2.0's (run
       ``signoff-19``). The jumper waits for the first
       metal-only ECO's run record, which does not exist yet, so that part is open

Open rows
---------

* R17 is closed. Every SRAM read path, from the macro's clock through its read data to the read
  register, meets setup at the slow corner in ``signoff-06`` (worst +0.063 ns, ``u_tree.u_table``
  ``A_DOUT[29]``). The one setup miss of that run starts at a read register and ends in the first FFT
  stage.
* R16 is closed on the ECO database of ``signoff-07``. The four-state walk on an unloaded table stopped
  there first in the ring fitter's ``place_radius`` and then in bit 19 of the phase sums, and both are
  pessimism of the cell models: the cones give 0 for all 65,536 values of their unknown inputs and, by a
  SAT proof, for every value of the other inputs once the start is high. With both in the fill the walk
  ends with ``DONE``, the tree error and all 17 results known and equal to the RTL's on seeds 1 and 2 (see
  *Kiviuq-AMC verification*, Four-state simulation and layout checks). It is now one of the own checks of
  ``make signoff``.
* F1 is open in part. The line search sees about half of the measured lines, and the tree should treat a
  rate with a strength below about 2 as unknown.
* F3 is open: at roll-off 0.2 the fourth-power envelope shows no line that the search can find, and
  ``qpsk_r64_a20`` gives bin 41 for a rate of 64.
* F5 is open in part. The fold ECO (release 1.3) gains the cases at a width of 128, and the 793 cases of
  run ``fold-01`` whose width lies on the wrong side of any threshold that keeps release 1.2's cases, at
  rates from 129 to 144 bins, stay missed.
* S1 to S4 and most of S5 are met in run ``spares-01`` and on release 2.0's final database in its
  release run ``signoff-19``. The antenna part of S5 stays open until a metal-only ECO is made.
