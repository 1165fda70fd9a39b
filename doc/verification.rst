Kiviuq-AMC verification
=======================

The top-level testbench (``tb/kiviuq_amc_tb.sv``) checks the block at its ports only, from what
*Kiviuq-AMC interface* promises and from the whole-datapath reference model. It was written from the
interface, the specification and the unit pages, without reading the RTL beyond the top's port list. Each
unit also has its own testbench, described on its unit page. This page covers the top level.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` (7.3 ns in sign-off) and ``ring_clk`` at
50 ns, started 3.7 ns late so that the two clocks drift through every phase of each other. Both resets are
held from time zero for the minimum length of 8 ring cycles, and nothing is judged until they have acted,
so a netlist may start from any state.

Every reset pulse lasts the minimum length. The bench keeps its own copy of each domain's reset as
*Kiviuq-AMC interface* (section Resets) gives it, in reset from the second rising edge of the domain's
clock after the pin falls to the second after the pin rises, so its first cycle out of reset is the third.
An access "in the first cycle after a reset" is therefore issued on the second edge, which puts the command
byte on the third ``ring_clk`` edge with ``ring_in_valid`` low on the second. After a core reset, a START
issued in the same way reaches the ring in the first ring cycle in which the core is out of reset. A reset
pin that would change within 0.5 ns of a rising edge of either clock is moved 1 ns later, because the edge
count would otherwise depend on the simulator's event order. The two sweeps that place a reset a given time
before an edge set their own times, none of which lands on an edge of that domain's clock.

Every output must change only on a rising edge of its own clock, in every run. The bench takes the east
outputs and the ring outputs 1 ps after each edge of their clock and fails when the next edge finds a
different value. ``ring_out_valid`` must be low whenever the bench's copy of the ring reset is asserted.

A ring engine sends one seven-byte packet at a time, followed by an idle cycle, and collects the bytes that
the block forwards one ring cycle later. Every normal access checks that all seven bytes come out one cycle
late, that the command and address bytes are unchanged, that writes and other nodes' packets pass
unchanged, and that the idle cycle is forwarded. Register reads, register writes, window commands and
polling are built on it. A model of the next node samples the ring outputs on rising edges, as a flop
would. It acts only on a run of exactly seven bytes, and every such run must be the packet that was sent,
with read data in bytes 3 to 6 only where this block answers. Shorter runs are counted as cut. We poll ``STATUS`` back-to-back while a classification runs, which is also the
realistic host load for the power run.

The sample source plays a case's stimulus, optionally with random gaps in ``in_valid``, and raises
``in_sync`` on every ``FFT_POINTS``-th sample. A checker compares the east outputs with the west inputs
three cycles earlier in every cycle. Data must always follow ``in_valid``. ``out_valid`` must be high for exactly the
samples that the core takes, which are those sampled while the bench's copy of the core reset is
released, and not overtaken on their way through by the edge on which the next core reset takes effect.
For example, with a sample in every cycle, the sample on the second edge after the release must not appear
and the one on the third must appear three cycles later, and ``out_valid`` must still be high between the
first and second edges after ``rst_n`` falls. Every cycle is judged. ``out_frame`` is compared with the bench's own copy of the frame grid, which
follows only the samples that the core takes and restarts on ``in_sync`` whenever the block is known to
be out of a collection.

Collection start
~~~~~~~~~~~~~~~~

A collection begins on the first frame boundary after the histogram clear, so the bench must know which
frame that is before it can compare results. In most runs the bench stops ``in_valid`` on a frame boundary,
writes ``START``, waits 600 cycles (the clear takes 257), and then plays the case from its first sample with
``in_sync``. The collection must begin on that sample, and a result set that matches the next frame instead
is reported as a late start.

The workload run streams without a pause, as the channelizer would. Every stimulus repeats after 64 frames,
so a 128-frame collection counts each sample exactly twice wherever it begins, and only the parity of the
first frame changes the spectra. The generator therefore writes the expected results for both parities,
and the workload run accepts either. The phase ramps in the cases are whole multiples of 256, which keeps
the phase histogram independent of the start as well.

``test=rates_odd`` pauses in the same way but resumes at the first sample of stimulus frame 1, with
``in_sync``. Each of its collections must therefore begin on an odd frame and give the odd-start result
set, and a set that matches the even start is reported as a late start. A rounding fault in the FFT can
move a result register at one parity only (mutant 4 under Mutants is one).

Model and cases
---------------

``model/amc_model.py`` composes the unit models into the datapath. Its ``classify`` takes the samples of
one collection (32,768 at 256 points, 16,384 at 128, set by its ``points`` argument), the configuration
and the tree table, and returns every result register except ``CYCLES``, the four memories and the
feature vector. Frames alternate power and envelope, power first, each using its own ``FFT_POINTS``
samples, and the histograms take every sample. ``model/signals.py`` makes the
stimuli: QPSK, 8PSK, BPSK and 16APSK (4+12, ring ratio 2.85) with root-raised-cosine shaping, generated
circularly so that the 16,384-sample period has no seam, plus tones and constants, all seeded and
quantized to 12 bits.

``model/gen_cases.py`` writes ``tests/cases``. Run it from the project root after any change to a unit
model.

.. code-block:: console

   python3 model/gen_cases.py

The generator is deterministic, so a second run must leave ``tests/cases`` unchanged. It also holds the
model's own classes and rate bin to each signal's truth, for a start on an even and on an odd frame, and
prints every miss. With ``qpsk_r64_a20`` taken off the list of rate misses by a scratch script in
``build/survivors``, it printed the rate class and the ``RATE_BIN`` as misses for both starts (bin 41 at
the even start and 0 at the odd one).

Each case has a stimulus file (``NAME.stim.hex``, I and Q in 24 bits) and an expected file
(``NAME.expect.hex``). The expected file holds, in 32-bit words:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Words
     - Contents
   * - 0 to 2
     - Nominal symbol rate in bins, true format class, true rate class (all ones where none applies)
   * - 3 to 8
     - ``ENV_SHIFT``, ``AMP_SCALE``, ``PHASE_STEP``, ``FIT_CONFIG``, ``LINE_GUARD``, ``PHASE_DELAY`` for
       the case
   * - 9
     - 1 when the case is a listed rate miss, else 0
   * - 16 to 32
     - ``CLASS``, ``FEATURE0`` to ``FEATURE13``, ``RING_RADII``, ``FLAGS`` for a start on an even frame
   * - 33 to 49
     - The same for a start on an odd frame
   * - 64 to 1087
     - Power spectrum, envelope spectrum, amplitude and phase histograms, 256 words each, even start
   * - 1088 to 2111
     - The same, odd start
   * - 2112
     - 0xCA5E0E0F, which marks a whole file

In the cases for 128 points each spectrum fills the first 128 of its 256 words, and the other 128 are 0
and never compared.

The stimulus and tree files end with the same mark. The tree files (``NAME.tree.hex``) hold the node
count, then 64 nodes. The main tree decides the format
from the phase harmonics and then the rate class from ``RATE_BIN``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition, in order
     - Format class
   * - ``HARM_2`` >= 0x8000
     - 1 (BPSK)
   * - ``HARM_4`` >= 0x4000
     - 2 (QPSK)
   * - ``HARM_8`` >= 0x2000
     - 3 (8PSK)
   * - otherwise
     - 4 (16APSK)

The rate class is 0 below bin 8, then 1, 2, 3 and 4 from bins 8, 28, 44 and 60. The tree uses 39 of the 64
nodes. ``RING_RATIO_1`` was left out, because with four rings fitted to pulse-shaped signals it differs by
less than 5% between 8PSK and 16APSK. The other tables are a two-node loop, a node with feature
index 15, and a single leaf (format 0, rate class 0) for the runs at 128 points.

.. list-table:: Cases
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Signal
     - Expected
   * - ``qpsk_r32``
     - QPSK, Rs 32 bins, roll-off 0.35, -9 dBFS, 25 dB SNR
     - QPSK, rate class 2, bin 32
   * - ``qpsk_r24``
     - QPSK, Rs 24, roll-off 0.35, offset +6 bins, ramp 1536
     - QPSK, rate class 1, bin 24
   * - ``8psk_r48``
     - 8PSK, Rs 48, roll-off 0.35, offset -10 bins, ramp -2560
     - 8PSK, rate class 3, bin 48
   * - ``16apsk_r40``
     - 16APSK, Rs 40, roll-off 0.5, offset +4 bins, ramp 1024
     - 16APSK, rate class 2, bin 40
   * - ``8psk_r32``
     - 8PSK, Rs 32, roll-off 0.35
     - 8PSK, rate class 2
   * - ``8psk_o3``
     - 8PSK, Rs 32, offset +3 bins, no ramp
     - bin 32, format not judged
   * - ``8psk_o3_ramp``
     - The same with ramp 768
     - 8PSK, rate class 2
   * - ``constant``
     - I = 700, Q = 300 in every sample
     - model only
   * - ``tone_fs``
     - Full-scale tone on bin 10, ``ENV_SHIFT`` 32
     - an envelope or spectrum saturation flag
   * - ``qpsk_m20``
     - ``qpsk_r32`` at -20 dBFS, ``ENV_SHIFT`` 24, ``AMP_SCALE`` 0xC00
     - QPSK, rate class 2, no saturation flag
   * - ``qpsk_r64_a20``
     - QPSK, Rs 64 bins (4 samples per symbol), roll-off 0.2
     - QPSK, listed rate miss
   * - ``qpsk_r160``
     - QPSK, Rs 160 bins (1.6 samples per symbol), roll-off 0.35
     - QPSK, rate class 4, bin 160
   * - ``qpsk_r160_a20``
     - The same at roll-off 0.2
     - QPSK, listed rate miss
   * - ``8psk_r136``
     - 8PSK, Rs 136 bins, roll-off 0.35
     - 8PSK, bin 136
   * - ``qpsk_r136_a50``
     - QPSK, Rs 136 bins, roll-off 0.5
     - QPSK, listed rate miss
   * - ``8psk_drift``
     - 8PSK, Rs 32, offset 0.3125 bin, no ramp
     - bin 32, format not judged
   * - ``8psk_drift_delay``
     - The same with ``PHASE_DELAY`` 8
     - 8PSK, rate class 2
   * - ``qpsk_r32_loop``, ``_badindex``, ``_unloaded``
     - ``qpsk_r32`` with the loop table, the bad index table, and ``TABLE_LOADED`` clear
     - class 0xFF, tree error
   * - ``p128_tone``
     - At 128 points, a tone of amplitude 900 on bin 5 with Gaussian noise of standard deviation 20 on I
       and Q, reset configuration
     - model only
   * - ``p128_qpsk_r16``
     - At 128 points, the stream of ``qpsk_r32``, which is QPSK at 16 bins of 128
     - bin 16
   * - ``p128_constant``, ``_g1``
     - At 128 points, I = 700 and Q = -300 in every sample, ``ENV_SHIFT`` 24, ``LINE_GUARD`` 0 and 1
     - bin 0 with ``LINE_STRENGTH`` 65,535, bin 1

Every result register must equal the model exactly. On top of that, the format and rate classes must equal
the signal's true classes and ``RATE_BIN`` must lie within one bin of the symbol rate, so a model and RTL
that agree on a wrong answer still fail. A listed rate miss is a case whose line the line search is known
not to see (the line search unit page gives the reason). Its rate class is not judged, and its
``RATE_BIN`` must stay more than one bin away from the rate, so that the bench fails and the list is
corrected if the case ever starts to pass. We saw that check fail once, on a copy of the cases with
``qpsk_r160`` marked as a listed miss.

The two cases at Rs = 136 test the line search's fold threshold, and ``test=rates`` and
``test=rates_odd`` play them after ``qpsk_r160_a20``. ``8psk_r136`` has a -3 dB width of 128 from an
even start and 129 from an odd one, so the threshold in the RTL (fold above 127) reports 136 from both.
The cases came with the fold ECO of release 1.3, whose patched copy of the project (built from commit
``f8adc97``) carried them, and release 2.0 has them in the tests themselves. With these cases and test
list but release 1.2's line search (fold above 128), ``test=rates`` fails on it, as seen on release
1.3's patched copy::

   ERROR 2052053.7 ns [rates] 8psk_r136: 1 result registers differ from the model
   ERROR 2052053.7 ns [rates] FEATURE5: expected 0x00000088, got 0x00000078
   ERROR 2052053.7 ns [rates] 8psk_r136: RATE_BIN 120, the symbol rate is 136 bins
   BENCH FAIL: 3 errors

while ``test=rates_odd`` passes there, since its width of 129 folds at either threshold.
``qpsk_r136_a50`` has widths of 121 and 127, stays at its alias 120 and is a listed rate miss. The
sign-off configuration puts release 1.2's threshold back into the RTL as a fault
(``fold_at_release_threshold``), which must fail ``test=rates``.

Runs
----

Sign-off runs the bench once for each entry of ``bench.plusargs`` in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it checks
     - Findings
   * - ``test=workload``
     - Register reset values, a 64-node table load with read-back of five nodes, ``TABLE_LOADED``, one QPSK
       classification on a continuous stream at one sample per cycle, every result register, ``CYCLES``
       against the bench's own START-to-DONE window, 16 words of the four memories, and the four figures
     - R6
   * - ``test=rates``
     - Three classifications at 24, 40 and 48 bins, roll-offs 0.35 and 0.5, offsets -10 to +6 bins with
       the matching ramp, then QPSK at 64 bins and roll-off 0.2 (listed miss), at 160 bins and roll-off
       0.35 (bin 160 through the fold) and at 160 bins and roll-off 0.2 (listed miss), 8PSK at 136 bins
       (through the fold at a width of 128) and QPSK at 136 bins and roll-off 0.5 (listed miss)
     - R1, F3, F5
   * - ``test=rates_odd``
     - The classifications of ``test=rates``, each collection beginning on stimulus frame 1, against
       the odd-start results
     - R1, F3, F5
   * - ``test=levels``
     - The constant input with every nonzero histogram and spectrum word read back exactly, the full-scale
       tone with its saturation flag, and the -20 dBFS signal without one
     - R3, R5
   * - ``test=phase``
     - QPSK and 8PSK without offset, 8PSK with a 3-bin offset (``HARM_8`` must fall below half), and with
       the ramp (``HARM_8`` must come back), then 8PSK with an offset of 0.3125 bin without a ramp
       (``HARM_8`` below half) and with ``PHASE_DELAY`` 8 (``HARM_8`` back above half, format 8PSK)
     - R4, F4
   * - ``test=stream``
     - Grid restart on an off-grid ``in_sync`` while idle, an off-grid ``in_sync`` mid-collection
       (``FLAGS`` bit 3, grid unchanged), a refused window command and ``WIN_ERROR``, ``START`` while busy
       refused, a configuration write taking effect only at the next start, ``FEATURE0`` read during the
       results copy (old or new, never torn), ``in_valid`` stopped after the last frame, then a
       classification with 25% random valid gaps (none among the last 16 samples), and one with a single
       gap right before the last sample
     - R6, R12
   * - ``test=regs``
     - Every register of the map against the bench's own table of the interface: its reset value at power-up
       and again after a ring reset at the end, result registers and ``WIN_DATA_HI`` and ``WIN_DATA_LO``
       (0 after either) included. Every register is written with
       all ones and all zeros, a writable one also with a walking one over the word and a walking zero over
       its writable bits, a read-only one with alternating bits, and read back after each write (writable
       bits hold, others keep their value, command bits read 0). Then every writable register is written
       in address order and in reverse with the whole map read after each pass, and the 32 unused words
       below 0x40 and five beyond are written with ones and read as 0. Other nodes' packets pass, twelve
       random tree nodes are written and read back, and four bad window commands are refused. Writes to
       ``STATUS`` and ``WIN_STATUS`` clear nothing. A classification waiting for samples refuses a second
       ``START`` (which still writes ``TABLE_LOADED``), reads back ``ENV_SHIFT`` written during it,
       refuses a window command at once and keeps every result register, and a core reset leaves
       ``ABORTED``, ``START_REFUSED`` and ``WIN_ERROR`` set. Finally ``START`` is issued right behind a
       window read, with the result registers at their reset values until ``DONE``. With ``AMP_SCALE``'s
       reset value changed to 0x401 in the bench's table the run failed (2 errors, at power-up and after
       the ring reset), and it passed again once the table was restored
     - R6, R17
   * - ``test=tree_errors``
     - The loop table, the bad feature index and a walk with ``TABLE_LOADED`` clear, each with the full
       result set
     - R16
   * - ``test=reset_ring``
     - Ring reset mid-packet on a packet for node 3, then a read of ``ID`` in the first cycle out of
       reset; a release in the middle of a packet for this node (neither forwarded nor acted on); a write
       whose command byte is sampled on the second edge after the release (neither forwarded nor acted on);
       a ring reset 1, 2, 4, 8 and 16 ns before the edge on which the next node takes byte 4, 5, 6 or 7
       of a packet for node 3 (whole or cut, both seen, never a wrong packet); a ring reset at each of 56
       core cycles from the last byte of ``START``; the same for a tree write through the window (old or
       new node, never torn); a ring reset mid-classification with ``STATUS`` read in the first cycle out
       of reset (``DISCARDED``, no results), then a clean classification
     - R10, R11, R13, R14, R17, F6
   * - ``test=reset_core``
     - Core reset during ring traffic; a long core reset with ``CORE_IN_RESET``, a refused ``START`` and a
       window command that must not hang; ``START`` in the first cycle out of reset; ``ABORTED``; a core
       reset mid-collection with a sample in every cycle, so that the first sample taken is judged at its
       edge, and ``STATUS`` read in the first cycle out of reset; a core reset at each of 56 core cycles of
       a tree write, with the used table compared afterwards; a core reset pin 2 ns before a ``clk`` edge in
       each of 24 cycles of a tree write to node 20, with samples flowing, then all 64 nodes read back;
       both resets together mid-classification and mid-packet with ``STATUS`` read in the first cycle out
       of both, then a clean classification
     - R10, R14, R16, F6
   * - ``test=results_copy``
     - Core resets at -10, 9 to 14 and 40 cycles from the expected done, each on its own classification.
       The result set must be the whole old one with ``ABORTED``, or the whole set that the same case gave
       without a reset, with ``DONE``
     - R11

Every run begins with both resets at the minimum length, and in gate-level simulation from a random
start. The 2-port wrapper's same-address assertion is live in every run.

Runs at 128 points
~~~~~~~~~~~~~~~~~~

The RTL also accepts ``FFT_POINTS`` = 128, and two runs check the spectral estimator and the line search
there, with the one-leaf table. ``tests/unit/run_points128.sh``, one of the scripts of ``make unit``,
copies the package into its build folder (``build/points128/unit``, or ``points128`` under
``UNIT_BUILD``) with ``FFT_POINTS`` set to 128, builds the bench with it and the other RTL files of
``design.json``, and plays both runs with ``+verilator+seed+1``. It fails on any error, a build failure,
or a missing tool or kit file. Every other run refuses a build at 128 points at once, and these two
refuse one at 256.

At 128 points the accumulator writes words 0 to 127 of each spectrum, and the kit's SRAM model in
Verilator starts from zeros, which can hide a read of the words above. The script therefore defines
``RANDOM_SPECTRA``, and the bench then fills all 256 words of both spectrum macros with random values at
power-up, drawn from the seed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``test=spectral_128``
     - ``p128_tone`` with every result register against the model, words 3, 35, 67 and 99 of each
       spectrum and 8 words of each histogram, then ``p128_qpsk_r16`` with ``RATE_BIN`` within one bin
       of 16
   * - ``test=line_128``
     - ``p128_constant``, whose envelope spectrum holds the DC term and the window's side bins, so the
       search from bin 0 must report bin 0 with ``LINE_STRENGTH`` 65,535, then ``p128_constant_g1``,
       which must report bin 1. The side bins of bins 0 and 1 are bins -2 and -1, at addresses 126 and 127

The model and the RTL gave these results:

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 9 9 10 18

   * - Case
     - ``TOTAL_POWER``
     - Centre
     - B
     - -3 dB
     - Roll-off
     - Rate bin
     - ``LINE_STRENGTH``
   * - ``p128_tone``
     - 0x00012901
     - 5
     - 3
     - 1
     - 512
     - 0
     - 0
   * - ``p128_qpsk_r16``
     - 0x0000C20E
     - 0
     - 21
     - 15
     - 102
     - 16
     - 852
   * - ``p128_constant``
     - 0x0000D43C
     - 0
     - 3
     - 1
     - 512
     - 0
     - 65,535
   * - ``p128_constant_g1``
     - 0x0000D43C
     - 0
     - 3
     - 1
     - 512
     - 1
     - 512

Both runs fail on scratch copies of the project, each with one or both of two faults in its RTL: a spectral estimator that reads 256 words whatever ``FFT_POINTS`` is (last index 255, address
index XOR 0x80, moment base 128 P), and a line search that takes its read address modulo 256. Every
copy ran the script above.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Copy
     - ``test=spectral_128``
     - ``test=line_128``
   * - Spectral estimator reading 256 words
     - FAIL, 16 errors. ``p128_tone`` gives ``TOTAL_POWER`` 0x3C8450D3, centre -65, B 128 and -3 dB
       width 127, and ``p128_qpsk_r16`` gives ``RATE_BIN`` 112
     - FAIL, 16 errors. B is 128 in both cases, and the fold reports bins 128 and 127
   * - Line search modulo 256
     - PASS
     - FAIL, 7 errors. ``RATE_BIN`` 0 and ``LINE_STRENGTH`` 0 at both guards (no line)
   * - Both faults
     - FAIL, 16 errors
     - FAIL, 17 errors
   * - Neither
     - PASS
     - PASS

.. code-block:: text

   ERROR 375903.7 ns [spectral_128] p128_qpsk_r16: RATE_BIN 112, the symbol rate is 16 bins
   ERROR 160103.7 ns [line_128] FEATURE6: expected 0x0000ffff, got 0x00000000
   ERROR 160103.7 ns [line_128] LINE_GUARD 0: RATE_BIN 0 LINE_STRENGTH 0, the DC term is a line of strength 65535

Without ``RANDOM_SPECTRA`` each run still fails on its own fault, but on one case only. On the first
copy ``p128_tone`` then passes, while ``p128_qpsk_r16`` gives B 128, -3 dB width 128 and ``RATE_BIN``
112 (7 errors). On the second ``p128_constant`` passes, while ``p128_constant_g1`` gives
``LINE_STRENGTH`` 65,535 instead of 512 (2 errors).

Results
-------

From ``signoff run signoff/kiviuq_amc.toml --only lock,design,bench`` on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run ``test=workload``)
     - Measured
     - Limit
     - Unit
   * - ``classify_cycles``
     - 36,682
     - 40,000
     - cycles
   * - ``frame_interval_cycles``
     - 256
     - 256
     - cycles
   * - ``samples_per_kcycle``
     - 1,000
     - 1,000
     - samples
   * - ``latency_cycles``
     - 3
     - 4
     - cycles

The figures are those of runs ``signoff-04`` to ``signoff-07``, with the tree walk at four cycles a node.
Before that change ``classify_cycles`` read 36,677, and the bench saw DONE between 36,651 and 36,713
cycles after ``START``, which bracketed the ``CYCLES`` value.
All ten runs took 10.4 s of simulation together in one run and 11.9 s in the next, on a shared machine
(``results_copy`` 2.2 to 3.6 s, ``phase`` 1.3 to 1.6 s, the others 0.3 to 1.3 s). The bench check took 28 to
32 s with the build. After the packet one edge early was added to ``test=reset_ring``, the same check passed
every run with 12.4 s of simulation together (``results_copy`` 2.6 s, ``reset_ring`` 1.2 s) and took 29 s.
With the cases of F3 to F5 added to ``test=rates`` and ``test=phase``, the check passed every run in two
runs, with 16.1 and 16.9 s of simulation together, and took 20 and 23 s.
With the reset synchronizers asserting on their clock (F6), the ring node's change for F2 and the new
reset sweeps, the check passed every run in two runs, with 17.6 and 16.5 s of simulation together
(``results_copy`` 3.8 and 2.9 s, ``phase`` 2.8 and 2.6 s, ``reset_core`` 2.0 and 1.4 s, ``reset_ring`` 1.6
and 1.8 s), and took 22 and 20 s.
With ``test=rates_odd`` added, the same command with ``-j 2`` (run ``bench-odd``, made twice) passed all
eleven runs both times, with 20.0 and 15.3 s of simulation together (``rates_odd`` 2.3 and 2.0 s,
``results_copy`` 3.0 and 2.8 s), and took 35 and 29 s with the build. It gave the four figures above
unchanged.

The reset runs were also built from the present bench on the RTL as it stood before F6, with both reset
synchronizers asserting at once, in the same way as the sign-off bench check builds them. The other eight
runs were not repeated on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Synchronizers asserting at once
     - Asserting on their clock
   * - ``test=reset_ring``
     - FAIL, 136 errors. The ring outputs changed between two ``ring_clk`` edges 135 times, and the next
       node saw every packet of the new sweep cut (0 whole, 20 cut)
     - PASS. 10 packets whole and 10 cut, 51 starts accepted and 5 dropped
   * - ``test=reset_core``
     - FAIL, 53 errors. The east outputs changed between two ``clk`` edges 26 times and the ring outputs
       once, and 26 samples that the interface now keeps up to the second edge were lost. All 64 nodes
       read back correctly
     - PASS. 11 writes kept and 13 made in the sweep 2 ns before an edge, all 64 nodes correct

The verdicts depend on the ring node. With the ring node's reset change (the present
``rtl/amc_ring_node.sv``), every run passes. With the ring node as first integrated, ``test=reset_ring``
fails and the other nine pass.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Ring node as first integrated
     - With its reset change
   * - ``test=reset_ring``
     - FAIL, 94 errors
     - PASS (44 starts accepted, 12 dropped)
   * - ``test=reset_core``
     - PASS
     - PASS
   * - the other eight
     - PASS
     - PASS

Earlier versions of the bench issued the first-cycle accesses one or two ring edges before the third edge
after the release, where the node is still in reset. ``reset_ring`` and ``reset_core`` failed on them
(``ring byte 0 of packet to 0x0000 not forwarded``). The bench now follows the release timing given above.
A classification with one cycle without ``in_valid`` before any of its last 10 samples never ended until
the FFT was changed. The check stays in ``test=stream`` and now passes.

Open misses
~~~~~~~~~~~

The ring node as first integrated fails ``test=reset_ring`` against *Kiviuq-AMC interface* (sections Resets
and Requests that can meet). The ring node has been replaced since, and ``test=reset_ring`` passes in runs ``signoff-04`` and ``signoff-05``.

* In the sweep of ring resets across the start transfer, a reset asserted 12 or more core cycles after
  byte 6 of the ``START`` write is driven leaves ``STATUS`` with ``BUSY`` 0, yet the next ``START`` is
  refused. The first mismatch is ``START after a dropped one, delay 12: STATUS 0x10, expected 0x01 under
  mask 0x13``. Delays 0 to 11 pass. The core reset that follows sets no ``ABORTED``
  (``STATUS after aborting``: expected 0x04 under mask 0x07, got 0x10), at every delay from 12 to 55.
* No delay of the sweep shows the start as accepted (0 accepted, 56 dropped), so the check that the sweep
  crosses the start transfer fails too.
* After a ring reset mid-classification, ``STATUS`` in the first cycle out of reset reads 0x00, where
  0x01 is expected under mask 0x0B. When ``BUSY`` falls, ``STATUS`` is 0x00, where ``DISCARDED`` alone
  (0x20 in bits 5 to 0) is expected.
* The clean classification that follows is refused (``8psk_r48: STATUS 0x10 after START``) and never
  sets ``DONE``.

On the synthesized netlist (``signoff run ... --only gatesim``, three random starts and all ones) the
runs behaved as on the RTL, apart from ``RATE_BIN`` and ``LINE_STRENGTH``, which differed in every case
because that netlist was synthesized before the last change to the line search. That run predates the
bench's present reset timing and was not repeated. It also showed that the workload wrote only the 39
nodes in use while it read back node 63, which the RTL run had hidden because its memories start at zero.
The workload now writes all 64 nodes.

Check of the checker
~~~~~~~~~~~~~~~~~~~~

The bench reads its cases from the folder given by ``+cases=`` (``tests/cases`` by default). To show that
it fails on a bad expectation, we copied the cases to ``build/bench/bad``, added one to ``FEATURE5`` of
both parities in ``qpsk_r32.expect.hex``, and ran the workload with ``+cases=build/bench/bad``. The run
ended in BENCH FAIL with the single difference ``FEATURE5: expected 0x00000021, got 0x00000020``. A missing or short case file also
fails the run.

The release timing was checked the same way, on copies of the bench built in ``build/benchfix`` with one
edge count changed each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - First-cycle ring access issued on the first edge after the release instead of the second
     - ``reset_ring`` and ``reset_core`` fail, ``ring byte 0 of packet to 0x0000 not forwarded`` (and the
       same for 0x0002)
   * - Samples taken from the second ``clk`` edge after the release instead of the third
     - ``reset_core`` fails twice, ``sample lost on the east side``
   * - Samples taken from the fourth edge instead of the third
     - ``reset_core`` fails twice, ``out_valid high for a sample taken in core reset``

So the block takes its first packet and its first sample on exactly the edge that the interface gives,
and the bench would see either one move.

A zero-delay simulation clears ``ring_out_valid`` and ``ring_out_data`` together, so the next-node model's
check of whole packets cannot fail on either RTL. We showed it failing on a copy of the ring node in which
``ring_out_valid`` takes the reset on the next edge while ``ring_out_data`` still clears at once, which is the
skew of F6. ``test=reset_ring`` ended in BENCH FAIL with 19 wrong packets besides 124 output changes
between edges, the first of them ``next node took a wrong packet: byte 6 is 0x00, 0xf4 was sent``. The
check that outputs change only on edges failed on the RTL before F6, as the table under Results shows.

The check of a packet one edge early was shown to fail against a copy of the RTL in which the ring reset
synchronizer's first flop is stuck at 1, so the ring domain leaves reset one edge early. That was the
synchronizer as it stood before F6, whose clear still asserted the reset at once. That copy was
built in ``build/survivors`` with the core synchronizer left as it is. ``test=reset_ring`` ended in BENCH
FAIL with exactly these two errors, and the same bench passed on an unchanged copy:

.. code-block:: text

   ERROR 4203.7 ns [reset_ring] 7 bytes of a packet one edge before the first cycle out of reset were forwarded
   ERROR 4653.7 ns [reset_ring] LINE_GUARD after a write one edge before the first cycle out of reset: expected 0x00000002, got 0x00000055

Mutants
~~~~~~~

From ``signoff run signoff/kiviuq_amc.toml --only mutants,coverage``, the benches catch 28 of the 30
mutants drawn over all modules (26 required) and 16 of the 20 in control logic (14 required). One more
control mutant was proved equivalent and replaced. Lines are 99.1% covered (1,744 of 1,760) and branches
97.0% (834 of 860). Before the packet one edge early was added, the same draw gave 27 of 30 and 16 of 20.
The reasons below read the RTL, while the expected behaviour of the new check comes from *Kiviuq-AMC
interface* (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Mutant
     - Change
     - Before
     - After
   * - 0
     - ``amc_ring_node``, address bit 4 inverted in the upper bound of the feature range
     - survived
     - survived, equivalent
   * - 5
     - ``u_ring_reset``, first synchronizer flop stuck at 1
     - survived
     - caught by ``test=reset_ring``
   * - 6
     - ``u_ring_fit``, clock gate enable stuck at 1
     - survived
     - survived, power only
   * - 90
     - ``amc_spectral``, ``SCAN`` state match stuck at 1 for ``half_first``
     - survived
     - survived, equivalent
   * - 97
     - ``amc_ring_node``, the command term of the window request load stuck at 1
     - survived
     - survived, equivalent at the ports
   * - 106
     - ``u_amp_update``, macro read enabled for a forwarded bin
     - survived
     - survived, seen only by the wrapper's assertion
   * - 107
     - ``amc_spectral``, ``SCAN`` state match inverted for ``half_last``
     - survived
     - survived, equivalent

After the arithmetic units were pipelined for placement, the same command drew again from the new RTL.
The benches still pass both bars, and coverage still passes, but two of the new mutants, numbered 13 and
106 in that draw, survive the top-level bench:

* Mutant 13, ``amc_divider`` in the line search, bit 13 of the low part of a split step's trial difference
  stuck at 0. A step that keeps a difference with that bit set loses 2\ :sup:`13` from the remainder. The
  remainder always stays below the divisor, the sum of the line's two side bins, and in every top-level
  case that sum lies between 612 and 3,526, below 2\ :sup:`13`. The bit is never set there, so
  ``LINE_STRENGTH`` cannot move at the ports. The divider now has a unit testbench of its own
  (``tb/unit/divider_tb.sv``, run by ``tests/unit/run_post.sh``), which divides 400 vectors at each of the
  three sizes that the design uses and compares every quotient with the divider model. Its generator checks that each bit of the low difference, stuck at 0 and stuck at 1, changes at
  least one quotient of each split size. A copy of the divider with this bit stuck at 0 in the line-search
  size failed 143 of the 400 line-search vectors, and 301 with the bit stuck at 1, while the unchanged
  divider passes all 1,200. The mutant is caught there, and it still survives at the top level.
* Mutant 106, ``amc_spectral``, the ``SUM`` state match stuck at 1 in the logic of ``moment_carry``. The
  moment's carry register is then loaded on every word's low half, in the second pass too, and not only in
  the first. It is read only in the first pass, on the high half of a word, and that word's low half
  loaded it in the cycle before, in the same pass. A pass cannot begin with a word already past the low
  half, because the valid pipeline is empty in ``IDLE``: the last pass or a reset left it clear, and the
  start only opens the read port. Every read of the register therefore sees the value that the unchanged
  unit loads, and no output can differ, so we give no test for it. A copy with the change passed the
  spectral unit testbench (64 spectra and a reset in mid-pass) unchanged, as it must.

A third draw, on the RTL of the freeze (with the CORDIC's phase delay, the line search's fold and the
reset synchronizers that assert on the clock), again passes both bars: 27 of 30 over all modules and 15
of 20 in control logic, with one more control mutant proved equivalent. Lines are 99.2% covered and
branches 97.3% (``make function``). Its eight survivors are the ones above under new numbers: 0 (the
feature range bound), 5 (the fitter's clock gate, was 6), 12 (the divider bit, was 13), 90, 96, 103, 105
and 106 (the spectral carry). The phase delay is exercised at 0 and 8 only, and no survivor of this draw
lies in the CORDIC unit.

The older survivors keep their numbers in the table above. In the new draw they are numbered 0, 6, 90,
96 (was 97), 103 (was 106) and 105 (was 107).

Mutant 5 releases the ring domain one edge early. The bench now sends a write whose command byte is
sampled on the second ``ring_clk`` edge after the release, which the interface leaves to the reset, and
expects none of its bytes forwarded and ``LINE_GUARD`` unchanged.

The other six change nothing that the ports show in a run without assertions, and we give no test for
them:

* Mutant 0. The feature registers end at 0x001F, and an address is below 0x0020 exactly when bits 15 to 5
  are 0, whatever bit 4 is. The decode is the same for every one of the 65,536 addresses, which the same
  script also checks by enumeration. The sign-off proof did not finish in its time.
* Mutant 6. With the fitter's gate always open, its registers see every clock while the unit is idle.
  The pipeline valids stay low, and the registers loaded in ``IDLE`` take the same configuration again on
  the start edge, so only the clock power changes.
* Mutant 90. ``half_first`` is also loaded in the first pass, but only while ``half_found`` is clear,
  and the second pass clears it and loads ``half_first`` again on the first bin at half the peak. The peak
  bin always qualifies, so the first pass is always overwritten. A spectrum of zeros skips both the second
  pass and the width, and ``WIDTH_3DB`` stays 0.
* Mutant 107. ``half_last`` is loaded only in the first pass, against the running peak instead of the
  final one. Every bin at or after the peak sees the final peak, and the last bin at half the peak always
  lies at or after the peak, so the two passes find the same bin. A script in ``build/survivors`` found
  no difference on 200,000 random and band-limited spectra, 1,402 of them with a band that reaches bin
  -128 or +127, and on spectra with long runs of equal bins.
* Mutant 97. The window request registers are also loaded in cycles without a command, but only while
  no command is busy. The core copies them when it accepts a request, and a request is raised only while
  a command is busy, so the copy always sees the values of the command. In idle cycles the registers
  follow ``WIN_ADDR`` and the data registers, and nothing reads them until the next accepted command loads
  them again. A refused command loads nothing, with or without the mutant.
* Mutant 106. The histogram reads the macro for a bin that it takes from an update in flight, so a read
  can meet the write of the same address. The read word is not used for such a bin, and with the PDK's
  SRAM model every count and every result stays the same. The 2-port wrapper's same-address assertion
  does catch it in the bench's own runs, but mutants run without assertions. On a copy of the RTL with
  this change, built in ``build/survivors``, ``test=levels`` stopped on ``amc_sram_2p: read and write of
  address 78 in one cycle`` and ``test=workload`` on address 82. On silicon the collision costs power and
  leaves the read undefined, which no simulation at the ports shows.

The draw of run ``signoff-06`` (``make signoff`` of commit ``158698a``) passes both bars with 26 of 30
over all modules and 15 of 20 in control logic. Its survivors 0, 5, 12, 90, 96, 103, 105 and 106 are the
third draw's under the same numbers. Mutant 4 is new:

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Mutant
     - Change
     - Top-level bench
     - Unit testbench
   * - 4
     - ``u_fft.u_twiddle1``, ``re_negative[2]`` stuck at 1 in the AND term of ``re_correction[3]``
     - survived in ``signoff-06``, caught by ``test=rates_odd``
     - caught

In the twiddle multiplier after butterfly 1, ``re_correction[3]`` then follows the sine row of Booth
digit 1 alone, so it is also set where that row is inverted and the cosine row is not. That happens at 39
of the multiplier's 127 angles, and there the real sum gains 8, which is 1/4096 of an output LSB. The
product moves up by one LSB only where the sum lies at most 8 below the rounding point. The
multiplier's inputs are even (a sample enters as 8 times its value and has been halved twice), so that
is 4 of the 16,384 fractions that the sum can have.

We played every case of ``tests/cases`` through the whole-datapath model with this change in that
multiplier, started on an even and on an odd frame (36 collections, with a scratch script in
``build/survivors``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Changed
     - Collections
     - Extent
   * - Products of the multiplier
     - 20 of 36
     - 2 to 8 of 32,768
   * - FFT bins
     - 10 of 36
     - 4 to 20 of 32,768
   * - Spectrum words
     - 8 of 36
     - 1 to 4 of 512, by 2 to 10
   * - Result registers
     - 1 of 36
     - ``LINE_STRENGTH`` of ``qpsk_r160`` started on an odd frame, 0x595 instead of 0x591

Six more butterflies follow, each halving with truncation, so in half of those collections the moved
products leave every bin as it was. The bench reads spectrum words only after the workload (addresses 3,
67, 131 and 195 of each memory, in ``qpsk_r32``, where no bin moves at either start) and in ``constant``
(every nonzero word, where no product moves), and none of the changed words is read. The one result
register that moves belongs to ``qpsk_r160`` started on an odd frame. ``test=rates`` pauses the stream
before every case, so that case always starts on an even frame, where ``LINE_STRENGTH`` stays at 0x3F0.
The mutant therefore reached the ports, but in no run of the bench of ``signoff-06``.

``test=rates_odd`` now plays the six rate cases from stimulus frame 1 against the odd-start results, which
the generator already wrote. We built the top-level bench with Verilator (``--binary --timing``, as
sign-off's bench check does), once on ``rtl/`` and once on a copy of it in ``build/survivors`` with mutant
4's change, and ran it directly:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - ``rtl/``
     - Mutant 4
   * - ``test=rates_odd``
     - PASS, ``LINE_STRENGTH`` of ``qpsk_r160`` 0x591, every case at start parity 1
     - FAIL, 2 errors, both on ``qpsk_r160``, whose ``LINE_STRENGTH`` reads 0x595
   * - ``test=rates``
     - PASS
     - PASS

.. code-block:: text

   ERROR 1490403.7 ns [rates_odd] qpsk_r160: 1 result registers differ from the model
   ERROR 1490403.7 ns [rates_odd] FEATURE6: expected 0x00000591, got 0x00000595

This is the one change that the model predicted, and the other five cases of the run pass on the mutated
copy. Each run took 2.0 to 3.0 s of simulation. To see the start check itself fail, we swapped the two
result sets of ``qpsk_r160`` in a copy of the cases, and ``test=rates_odd`` on ``rtl/`` ended in BENCH FAIL
with ``qpsk_r160: results match a collection that began one frame late``.

In the draw of run ``signoff-07``, the first with ``test=rates_odd``, sign-off caught mutant 4, and the
benches then catch 27 of 30 mutants over all modules and 15 of 20 in control logic. Lines stay at 99.2%
and branches at 97.3% there. The survivors are 0, 5, 12, 90, 96, 103, 105 and 106, as above.

The twiddle multiplier now has a unit testbench of its own (``tb/unit/twiddle_tb.sv``, run by
``tests/unit/run_twiddle.sh`` within ``make unit``). It drives the six multipliers that the FFT
instantiates at 256 and 128 points with every position of a frame. ``tests/unit/twiddle_vectors.py``
computes each expected product from the cosine table and the twiddle product on the FFT unit page, and
checks it against the FFT model too. At every position it sends zero, one LSB, full scale in both signs,
four random inputs, and for each output inputs whose 31-bit sum lies exactly at the rounding point, 1 or
2 below it or 1 above it. An input whose product does not fit in 16 bits is left out, since the FFT never
gives one. That makes 28,408 vectors, which the generator writes in about 4 s and the bench simulates in
0.1 s after a build of about 15 s.

The generator also sums each product from its Booth rows and the packed correction row, and stops unless
every fault of the correction row changes at least one expected product of a multiplier, wherever that
multiplier's angles let the fault change a product at all. The faults are each correction bit of both
outputs stuck at 0 and at 1, and each input of each XOR and AND term stuck at 0 and at 1 in that term
alone, as in mutant 4. Five of the six multipliers see all 64 correction-bit faults. After butterfly 5
at 128 points the sine is never negative, so ``re_correction[15]`` stuck at 0 cannot change a product
and the other 63 are seen. Where both table values are even, as at m = 32, the sum is even too and a
fault that adds 1 cannot reach the rounding point, so such a fault counts only at the other angles. With
the vectors at the rounding point taken out, the generator stopped with 24 of the 64 correction-bit
faults unseen after butterfly 1 at 256 points, and none of the 4,368 vectors left there caught mutant 4.

The mutated copies were built in ``build/survivors`` and run with ``tests/unit/run_twiddle.sh``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Twiddle multiplier
     - Mismatches in 28,408 products
   * - As in ``rtl/``
     - none
   * - Mutant 4, in ``u_twiddle1`` at 256 points only
     - 87, all among the 6,168 products after butterfly 1 at 256 points
   * - The same change in every multiplier
     - 87, 72, 32, 32, 33 and 0 after butterflies 1, 3 and 5 at 256 and then at 128 points

Each of the 87 products is one LSB high, with its sum 1 or 2 below the rounding point, and the
generator's fault model predicts exactly these 87.

Four-state simulation and layout checks
---------------------------------------

``signoff`` simulates netlists in two states, so a short four-state run in Icarus shows what an unknown
start does to the ports. ``scripts/fourstate_sim.sh`` builds the synthesized netlist, or one written from a
later database given as its argument, with the PDK's cell and SRAM models and the testbench in
``tb/fourstate``. Every flop and every memory word starts unknown. The PDK's cell models do not build in
Icarus as shipped, so the script writes a copy into the build folder without their specify blocks and
gives each flop and latch output a delay of 100 ps. Without that delay a flop behind a clock gate or a tree
buffer could take the new value of a flop on the ungated clock.

The testbench holds both resets for the minimum length (400 ns, which spans 55 ``clk`` and 8 ``ring_clk``
rising edges) with both clocks running and every input known. After the release it runs 1,000 ``clk``
cycles of random samples, with ``in_sync`` on every 256th valid sample. It reads ``ID`` and ``STATUS``,
writes ``LINE_GUARD`` and reads it back, and in between sends five single samples, each between idle
cycles, to measure the east latency. Each item prints a PASS or FAIL line. The script fails on any FAIL, on
an item that printed nothing, and on a step that runs past its time limit (900 s by default).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check after the release
   * - ``out_valid``, ``out_sync``, ``out_frame``
     - Known in the middle of every ``clk`` cycle, and ``out_frame`` seen high at least once
   * - ``scan_out``
     - Counted only. Once the chains are stitched it carries the last register of each chain, which in
       functional mode holds data and may stay unknown until data reaches it
   * - ``ring_out_valid``
     - Known in the middle of every ``ring_clk`` cycle, and seen high
   * - ``control_changes``
     - No control output ever changes to an unknown value, between edges included
   * - ``out_data``, ``ring_out_data``
     - Known wherever the matching valid is high. They may be unknown while it is low, and the testbench
       prints how often they were
   * - ``ring_id``, ``ring_status``, ``ring_write``
     - ``ID`` reads 0x4B414D43 with all seven bytes forwarded, ``STATUS`` is known, idle and out of reset,
       and a register write reads back
   * - ``latency``
     - Each of the five samples leaves on the east port exactly 3 ``clk`` cycles after the edge that takes
       it, and no other valid sample appears (the limit is 4)

On the synthesized netlist of run ``cts-01`` (the RTL of ``place-07``) every item passed. The build took
10 s and the simulation 7 s. ``out_i`` and ``out_q`` were never unknown, with ``out_valid`` high or low,
and neither was ``ring_out_data``. The latency was 3 cycles for all five samples.

A netlist written from the clock-tree database of ``cts-01`` does not build. 4,529 tie cells added at the
floorplan carry the name of their own net (``'_257377__0' has already been declared in this scope``), so the
check fails there. With only the tie cells renamed, in a scratch copy, every item passed in 6 s.

To show the check failing, ``--drop-reset 'u_ingress.collecting$_DFFE_PN0P_'`` ties the reset of the
ingress unit's collection flop high in a copy of the netlist. That flop holds its own value while no
classification is armed, so it stays unknown after the release. The run ended in ``fourstate_sim:
failed``, with ``out_frame`` unknown in 69 of 1,056 cycles (first at 2,858 ns, on the first ``in_sync``
after the release) and 70 changes of a control output to an unknown value.

The plusarg ``+classify`` adds a classification on an unloaded table, which should end at once in the
tree error. It is not part of the short run, because it took 26 minutes on the same netlist, and it fails.
The first power frames of the collection write unknown words into the power spectrum (196 of its 256
words were unknown at 14 us), 1,024 of its 16,384 writes were unknown over the whole collection, and it
ended with 16 unknown words. The envelope spectrum and both histograms stayed known, and no FFT, window,
accumulator or ingress flop was unknown at 100 us. The unknown value reaches the spectral estimator's state
register when it reads the spectrum, and from there the sequencer, the results and ``STATUS``. ``DONE``
was not seen within 42,000 cycles, and ``CLASS`` and all 17 result registers after it read unknown.
Earlier two-state gate-level runs of ``signoff`` from random starts gave the model's spectra.

A trace of the first power frame on that netlist shows that the unknown words are pessimism of the
four-state cell models, not a use of an uninitialized word. The accumulator writes the first frame of
each spectrum as ``p + 0`` without reading (its fresh flags are known on every accepted output, and the
read enable and the old-word mask were 0 on every first-frame write). The unknown value starts in the
span-8 stage ``u_fft.g_stage[4]``. There an ``o21ai`` takes on its two OR inputs a ``nor3`` and an
``and3`` that reduce to ``head[30]`` and its inverse, so the cell's output is known whatever the
delay-line head holds, but the models give X while the head is still unknown from power-up. The X is
stored in the delay line, returns inside the first frame's data, and spreads through the later stages,
with a second reconvergent cone in the twiddle after stage 5. The first 16 outputs of the first power
frame come out unknown (bins 0x00, 0x80, 0x40 and so on), and every later frame adds to those words,
which gives the 1,024 unknown writes and 16 unknown words above. The same bench on the RTL in Icarus,
with the same SRAM models, saw no unknown FFT output or power word, reached ``DONE`` after about 36,740
cycles and read 17 known result registers. With every unreset flop under ``u_fft`` and both FFT delay
memories started at random known values in a netlist copy, no FFT output or power write was unknown, and
two seeds gave identical spectra, equal to the RTL's. A second pessimistic cone then remains in the
spectral estimator, where the IDLE clear of ``total`` reads unknown through its unreset upper bits,
carry and ``word_high`` (4,096 random assignments of its 25 unknown inputs all gave 0, which is a sample,
not a proof), so ``DONE`` was still not seen.

The script's option ``--fill-seed N`` therefore starts those registers at random known values drawn from
the seed: every flop under ``u_fft`` whose reset is tied off, ``u_spectral.total``, ``word_high``,
``total_carry`` and ``moment``, the ring fitter's ``half_step`` and ``place_radius`` (3,971 flops on the
routed netlist of run ``signoff-03`` before the ring fitter joined, 3,994 on the ECO database of run
``signoff-07``), and the 512 words of the two FFT delay memories. Scan flops are filled too, through a fill model that keeps the scan mux,
since the routed netlist has no plain flops left. Every other flop and word still starts unknown, so a
real dependence on power-up contents would still show. The values are held until 100 ns, because a gated
clock whose enable is still unknown at the first edges would make the flops unknown again.

``moment`` joined the fill after a trace of ``FEATURE1`` (0x0013, the band centre), which had read
unknown after a classification. When the estimator leaves IDLE every bit of ``moment`` clears except
``moment[42]``, whose flop feeds itself through a nand2, an o21ai and a nand2 that give D = 0 whatever the
flop holds. The models give X while the flop is still unknown from power-up. A simulation of that flop's
649-cell input cone alone, with its other inputs at their traced values, gave D = 0 with the flop at 0 and
at 1, and X only with the flop at X. The X then spread along the moment path alone, through the divider's
centre division into ``centre``. No other estimator flop went from known to unknown.

The ring fitter's ``half_step`` and ``place_radius`` joined the fill after the ``+classify`` run on the ECO
database of run ``signoff-07`` failed on seeds 1 and 2 with the fill as it stood. ``DONE`` was not seen
within 42,000 cycles, ``CLASS`` read 0x0000xxxx, all 17 result registers read unknown, and
``ring_out_data`` was unknown in 160 of 4,942 ring cycles with ``ring_out_valid`` high. We traced it on
seed 1 with a monitor added to a scratch copy of the netlist. It reports the first change from known to
unknown of each of the 12,258 flop, latch and clock gate outputs after the release, and every SRAM access
with an unknown enable, address or write data. The FFT carries unknown tags and data from 6,669 ns,
because its input tag register took the window's unknown kind on pipeline clock edges before the first
sample, but none of it left the FFT. No spectrum or histogram word was written unknown during the collection.

The unknown that stops the run starts in the ring fitter at the end of its ``HALF_STEP`` state, about
250,000 ns into the run. There ``place_radius`` loads the low bin plus the division's quotient (0 and
0x200) and should read 0x200, as it does on the RTL, but it read 001x00000x00 in binary. ``PLACE`` copied
bits 8 and 2 into all four radii and ``BOUNDS`` made bits 8 and 9 of the three bounds unknown. The
assignment pass then made the ring weights and moments unknown from 250,532 ns. The fitter's state and
divider followed at 251,978 ns, its ``done`` at 251,985 ns and the sequencer's ``fit_seen`` at
251,992 ns, and from there the walk, ``STATUS`` and every result register. The table below gives the
cones of the two bits at that edge, each simulated alone with its known inputs at their traced values and
its unknown inputs through every combination of 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Flop
     - Cone
     - Unknown inputs
     - D
   * - ``place_radius[8]``
     - 68 cells, 31 inputs
     - 16 (``half_step[7:0]``, ``place_radius[8:1]``)
     - 0 in all 65,536 combinations, X with them at X
   * - ``place_radius[2]``
     - 35 cells, 10 inputs
     - 4 (``half_step[1:0]``, ``place_radius[2:1]``)
     - 0 in all 16 combinations, X with them at X

The load path is selected and known, and only the hold path and the ``PLACE`` increment read the old
``half_step`` and ``place_radius``, which have no reset. Where these paths reconverge the cell models give
X, so this is pessimism and not a use of unwritten storage. Both registers are loaded in ``HALF_STEP``
before anything reads them. The ring fitter and the divider have not changed since ``signoff-03``, so the
difference lies in the synthesized logic. The netlist of ``signoff-03`` was not traced again.

The same bench on the present RTL in Icarus, with the same SRAM models, passed every item. ``DONE`` came
after about 36,740 cycles, ``CLASS`` read 0x000080FF, and the 17 result registers were known, with
``FEATURE1`` at 0xFFFFFFFA as on the netlist of ``signoff-03``. Icarus does not accept six of the RTL files
as written (continuous assignments to elements of unpacked arrays, and conditional expressions that give
an enum), so that run used a scratch copy with those lines written as procedural assignments and
``if``-``else``. The 2-port wrapper's same-address assertion reported an unknown address 18 times on the
first two ``clk`` edges, before the synchronous reset had acted.

The bench prints four running signatures at the end (east outputs, ring outputs, control and data). The
short run gives the same four signatures without the fill and with seeds 1 and 2, so the filled storage
reaches no output, and a different sample seed changes the east signatures, so the signatures do see the
outputs. With ``+classify`` on the routed netlist of run ``signoff-03`` and seeds 1 and 2 (about 26
minutes each, so the run needs ``FOURSTATE_TIMEOUT`` above that), ``DONE`` came after about 36,740 cycles,
``CLASS`` read 0x000080FF (the tree error) and all 17 result registers were known (``FEATURE1`` read
0xFFFFFFFA) on both seeds, and the two outputs agreed line for line. The four-state walk on an unloaded
table (R16) passes there.

On the ECO database of run ``signoff-07``, with the ring fitter in the fill, seeds 1 and 2 gave outputs
that agreed line for line (24 minutes each). ``DONE`` came after about 36,740 cycles and ``CLASS`` read
0x000080FF, and 14 of the 17 result registers were known and equal to the RTL's. ``HARM_2``, ``HARM_4`` and
``HARM_8`` (0x001C to 0x001E) read 000Xxxxx, so ``results`` fails, and ``ring_out_data`` is unknown in the 9
of 4,340 ring cycles that carry them. The east signatures and the ring control signature equal the RTL's.
The phase statistics unit is the only other unit whose flops went from known to unknown in the trace.
The first was ``div_difference[25]`` at 248,036 ns, early in the unit's ``PASS`` state, and the next were
``sum[0][20]`` and ``sum[0][21]`` at 248,072 ns. We simulated their cones alone on seed 1 of the ``signoff-07`` database, as above, with the
leaf values traced just before those edges.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Flop
     - Cone
     - Unknown inputs
     - D
   * - ``div_difference[25]``
     - 100 cells, 49 inputs
     - 25 (``div_remainder[23:0]``, ``div_shift[16]``)
     - 1 in 105 of the 33,554,432 combinations and 0 in the rest, X with them at X
   * - ``sum[0][21]``
     - 39 cells, 10 inputs
     - 1 (``high_carry``)
     - 0 for one value and 1 for the other
   * - ``sum[0][20]``
     - 26 cells, 8 inputs
     - 1 (``high_carry``)
     - 0 for one value and 1 for the other

The divider's difference is a real dependence on unwritten storage, not pessimism. It is registered on
every edge of the unit's gated clock, but ``div_remainder`` and ``div_shift`` have no reset and are first
loaded at step 1 of ``DIVIDE``. At 248,035 ns they were still unknown and ``total`` had just left zero
(0x69), so the borrow is 1 exactly when the trial value is below 0x69, which is what the cone gives. The RTL
holds the same unknown in ``div_difference`` and never uses it, because ``div_select`` comes only after
``div_load``. The fill and the RTL were therefore left as they are, and ``+classify`` was not run again.

The sums do not read the divider. With ``high_select[0]`` at 1 they take the high half of the
accumulation, whose carry in ``high_carry`` was unknown, and an adder's sum bit must follow its carry.
The cone of ``high_carry`` (88 cells) reads ``old_low``, ``product_low``, ``product_negative`` and the
select logic, and nothing of the divider, so the unknown ``HARM_2`` to ``HARM_8`` come from the low-half
carry and not from ``div_remainder``.

A dump of every net in the unit's flop input cones from 247.7 to 248.5 us on seed 1 found the cause. The
unit's first gated-clock edge with ``phase_start`` high came at 248,006.55 ns, and on it 234 of the 240 sum
bits cleared. Bit 19 of each of the six sums kept the unknown that it has held since power-up, since it
has no reset. There the clear path and the adder's carry into bit 19 meet on one ``nor2b``, which sees
P and its inverse (P is ``old_low[17]`` and the carry from bits 0 to 16), so the models give X where the
value is 0. ``old_low[19]`` then loads that X from ``sum[pair_step][19]``, ``high_carry`` takes it, and
from 248,072 ns the high half of every sum and with it ``HARM_2`` to ``HARM_8``. The divider takes no part.
The D input of each ``sum[k][19]`` is a cone of 129 cells with 46 inputs (49 for ``sum[5]``), and 43 of
those inputs were unknown at that edge. A SAT proof in yosys (``sat -prove``, cell functions from the
PDK's typical Liberty) gives D = 0 on all six cones with the known inputs at their traced values, and on
all 240 sum bits with only ``phase_start`` fixed at 1 and every other input free (7 minutes). With
``phase_start`` at 0 the same proof finds a counterexample. This is pessimism of the cell models, not a
use of unwritten storage.

The fill therefore also takes the unit's ``sum``, ``old_low``, ``old_high``, ``high_carry`` and
``high_negative``, the read counters and the operand, product and pair stages that feed the clear's
cone, since they are clocked through the reset, and the phase histogram's read register ``b_rdata``
(4,685 flops in all on the ECO database of ``signoff-07``). The divider and the unit's other registers
stay unknown, so the known ``div_remainder`` dependence still shows, and we did not look for a smaller
set. With that fill ``+classify`` on the ECO database of ``signoff-07`` gave, on seeds 1 and 2 alike,
``DONE`` after about 36,740 cycles, ``CLASS`` 0x000080FF and all 17 result registers known and equal to
the RTL's (``HARM_2`` to ``HARM_8`` 0x00000064, 0x000023E1 and 0x00000DB0), with ``ring_out_data`` known in
all 4,340 ring cycles and the four signatures equal to the RTL's (about 30 minutes each). The short run
still passes without the fill and on both seeds with the same signatures, and still fails with
``--drop-reset``. The walk on both seeds is now one of the own checks (``make own-fourstate-walk``), which
requires every result known and both seeds' results and signatures equal, so a whole ``make signoff``
repeats it. Before this fill the same walk failed on that database (``results`` with ``HARM_2`` to
``HARM_8`` unknown), which is the check's failing case.

The short run on that database gives the same four signatures without the fill, with the fill as it stood
and with the ring fitter added, on seeds 1 and 2. With ``--drop-reset`` as above the short run still fails with
``out_frame`` unknown in 69 of 1,056 cycles.

The PDK's SRAM model writes only when ``MEN`` and ``WEN`` are exactly 1, so an unknown enable or address
never makes the array unknown in this simulation.

``scripts/grade_check.tcl`` holds a database to the grade, since ``signoff`` judges only the 5% derates.
It reads the SDC at the slow and fast corner roles and writes it back to compare each derate. It also
measures the derates as the timer applies them, from the arrivals at both ends of single-input cells and
of nets, with the derates and again without them. It checks the transition limits of 1.0 ns on data and
0.4 ns on both clocks. The clock nets are traced from the clock ports. A net with a register, latch or
SRAM among its loads is a leaf and every other clock net is trunk, as the flow assigns the rule. Trunk
nets must carry a rule of twice the width and spacing on Metal4 and Metal5, and below Metal4 may only reach
their pins (within 5 um). Leaf nets must have the default rule and no wire on Metal4 or above. Before
detailed routing the layer rules are applied to the global-route guides, and the routed items fail. The
own checks run it on the ECO's database and on the route step's database before the ECO
(``own-grade-routed``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Placement of ``place-07``
     - Routed ``cts-01``
   * - Derates as written, slow and fast
     - pass
     - pass
   * - Derates as applied (ratio)
     - fail on clock nets, which have no arc of 5 ps to measure, pass on the rest
     - pass, 1.1234 to 1.1236 on 2,336 clock cells
   * - Transition limits
     - pass
     - pass
   * - Trunk and leaf rules
     - fail, no clock tree
     - pass, 549 trunk nets under ``clock_trunk``
   * - Trunk layers
     - fail, no clock tree
     - fail, 8,893 um on Metal4 and Metal5 and 120,494 um below, 383 nets away from their pins
       (``clk_trunk_spine`` has 693 um of Metal2)
   * - Leaf layers
     - fail, no clock tree
     - fail, 92 of 1,564 leaf nets on Metal4 or above

The check was shown failing on a copy of the grade script with the fast corner's clock derate at 1.05 and
the clock transition limit at 0.5 ns. It reported ``derates_fast cell late clock 1.0500, not 1.1235``, the
applied ratio of 1.0500 against 1.1235, and the four clock transition items.

``scripts/clock_measure.tcl`` measures the tree in one session for each corner, because a session with
several corners mixes their clock latencies. The insertion delay is the late arrival of the rising clock
at every register, latch and SRAM clock pin, with the corner's derates and SPEF parasitics where
``MEASURE_SPEF`` names them (else placement parasitics). The traced sinks must equal the timer's registers.
It also runs a typical session and reports the worst sink slew of each clock at each corner, and it
fails on a sink over the grade's 0.4 ns at any corner or on a register clock pin over sign-off's 150 ps
at typical. It holds every other pin of the traced clock nets to the same 0.4 ns: the inputs and outputs
of the tree's buffers, delay cells and clock gates, in ``func`` at the slow, fast and typical corners and
in ``shift`` at the slow and fast ones (the shift sessions judge only the trace and these transitions).
``make own-clocks`` requires it to fail on a copy with the farthest register hung on the
head buffer's net, which read 1,172.6 ps at typical on the tree of ``cts-09``, and on a copy in which the
buffer that drives the longest net of leaf buffers is ``sg13g2_buf_1``, on that net's farthest leaf buffer
input, in both modes. ``make signoff`` gives it
sign-off's extraction, because placement parasitics read about half the routed clock slew.
The same script gives the outline and the utilization of the database. The specification sets no limit on
insertion delay or skew, so these are figures. It does set one rule, that no SRAM's clock arrives later
than the registers that take its read data, and that rule failed on all seven macros in both runs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``clk``, placement parasitics
     - ``cts-01`` slow
     - ``cts-01`` fast
     - ``cts-03`` slow
     - ``cts-03`` fast
   * - Insertion delay, min to max (ns)
     - 3.328 to 4.100
     - 1.653 to 2.141
     - 2.470 to 3.575
     - 1.341 to 1.909
   * - Mean (ns)
     - 3.618
     - 1.800
     - 2.936
     - 1.526
   * - Skew (ns)
     - 0.772
     - 0.488
     - 1.105
     - 0.569
   * - SRAM clock after its earliest read register (ns)
     - 0.055 to 0.325
     - 0.034 to 0.289
     - 0.055 to 0.194
     - 0.034 to 0.121

The figures of ``cts-01`` are from its routed database and those of ``cts-03`` from its clock-tree
database. Both have 10,931 registers and 13 SRAM clock pins on ``clk`` and 719 registers on ``ring_clk``,
whose skew is 0.05 ns. The routed database of ``cts-01`` has a die of 2,395.20 x 1,496.88 um (1.6001:1)
and a core of 2,375.04 x 1,474.20 um. Its cells and macros cover 62.71% of the core, and its cells
54.56% of the core less the macros (1,567,711 um² of cells without fill and decap, 628,089 um² of
macros). The 52% target applies at the floorplan and is held there by the floorplan check.

Continuous integration
----------------------

``make test``, which ``.ci/run`` calls on every landing, runs three parts side by side: the unit benches,
the function checks of every sign-off configuration, and the flow from synthesis to global placement
and the spare clusters (``3_3_place_gp.odb``, which holds the spares) with its checks. Design repair,
legalization, setup repair and stitching are left to ``make signoff``, which builds them from the same
placement and judges the stitched chains there. The thread counts add up to the machine's 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Part
     - Threads
     - What runs
   * - Unit
     - 2
     - ``make unit``: the unit benches and the top-level testbench at 128 points, each built by
       Verilator at ``-j 2`` and run in one thread, then the line search's rate checks
       (``line_rate_check.py`` and ``line_rate_check.py --high``)
   * - Function
     - 5
     - ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 5`` for each
       configuration in ``FUNCTION_CONFIGS``, one after another
   * - Flow
     - 8
     - Synthesis, floorplan, global placement and the spare clusters at 8 threads, then five checks side
       by side, four OpenROAD sessions at one thread each and the early sign-off at ``-j 4``

``FUNCTION_CONFIGS`` names each configuration as in ``signoff/NAME.toml``, and holds ``kiviuq_amc``
alone. A configuration that needs a step before its checks takes that step as a prerequisite of its
own target (``function-NAME: step`` in the Makefile). Each configuration writes to
``build/check/function/NAME``.

Every step writes its log to ``build/ci`` and its time to ``build/ci/times.txt``. A failing step prints
the end of its log, the other steps run to their end, and the run fails unless all nine steps passed
(the three parts, the global placement and the five checks).

Where each check runs
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check
     - CI, on the global placement
     - ``make signoff``
   * - Constraints (``flow/ci_checks.tcl``)
     - In ``func`` and ``shift``, every warning while the SDC is read (a name that matches nothing) and
       every warning of ``check_setup`` (unconstrained endpoints, missing clocks, loops). In ``func``, a
       timed path through the clear pin of the flop behind each port that a reset clears (``out_valid``,
       ``out_frame``, ``ring_out_valid``, ``ring_out_data``). ``ci-clear-exception`` counts the paths that
       the false path from the core reset through the clears into core registers covers, on a copy of the
       SDC without it, and requires some (3,061 on the global placement of ``signoff-16``); on a copy
       without the clear arcs timed it must find none and fail
     - The command's ``sdc``, ``constrained`` and ``exceptions`` checks in every mode and corner
   * - Macros
     - Seven, fixed, inside the core, on the manufacturing grid and clear of each other
     - The command's ``macros`` and ``placement`` checks
   * - Cell placement
     - The centre of every cell in the core
     - Legality, in the stitch step's ``check_placement`` and the command's ``placement`` check
   * - Supplies
     - Every supply pin on a net once the database's connection rules are applied, and each grid net
       connected without the cells that are not fixed
     - The command's ``grid``, ``ir`` and ``lvs`` checks
   * - Early sign-off
     - ``signoff run --early`` on ``3_3_place_gp.odb`` (lock, sdc, constrained and exceptions, with the
       tap rule not applicable to this kit)
     - The whole run
   * - Floorplan (``scripts/check_floorplan.tcl``)
     - Utilization at the floorplan, outline, macro positions and orientations, spine, keep-outs along
       every pin edge, pin sides, layers, the trunk rule, scan flops, region density and the grade in
       the SDC
     - The same on the stitched placement ``3_place.odb`` (``own-floorplan``), where cells in a
       keep-out, the region density after repair and the stitched chains are judged as well
   * - Chains
     - The stitcher's plan on the global placement (``check-chain-plan``)
     - The stitch step's chain check on ``3_place.odb``, ``own-chains`` on the final database, the scan
       shift simulation, and the chain check's rejection (``check-chains-rejects``, which
       ``scan-shift-rejects`` runs first)

A global placement is not legal yet, and three things follow from that. The cells overlap and sit off
their rows, so ``check_placement`` would fail on every one, and CI asks only that each cell's centre lies
in the core (in ``ci-20`` six flops at the east edge overhang it by up to 0.84 um). The 150 supply pins of the port
buffers that the stock placement step adds are connected only after detailed placement, by the
database's own rules (``flow/place.tcl``), so the CI check applies those rules in its own session first,
and it checks the grid with ``check_power_grid -floorplanning``, because a cell off its row reaches no
rail. The floorplan check counts the cells over a macro or a keep-out (721 in ``ci-20``) and judges them
only on a legal placement. Its regions read up to 5 points lower than after repair (main band 52.7% in
``ci-20`` against 57.2% on the stitched placement of ``ci-19``), so the 60% ceiling after growth is held
by ``make signoff``. The chains are not stitched yet, and the floorplan check reports them as not judged.

The chain plan comes from ``flow/stitch.tcl`` itself, run on the global placement into a scratch
database that nothing else reads. ``scripts/check_chain_plan.tcl`` then holds its listing to the
netlist of the global placement. There must be 8 chains on 8 scan port pairs, every scan flop on exactly
one chain, chain lengths within one flop, each flop on the clock that its pin traces to, a lockup latch
at every change of clock and nowhere else, every synchronizer's first stage followed at once by its
second, and each chain ending on a ``clk`` flop. The plan on the global placement of ``ci-20`` has 8
chains of 1,530 flops, with the 732 ``ring_clk`` flops and the one lockup latch in chain 3, as the stitched placement of
``ci-19`` has.

Failing cases
~~~~~~~~~~~~~

The constraint, floorplan and chain plan checks each have a rejection case that runs in every CI, and
all three failed as they must in ``ci-20``. A copy of the SDC without the output delays of ``out_frame``
and without ``sta_preset_clear_arcs_enabled`` (``ci-constraints-rejects``) gives, on the global placement
of run ``signoff-16``::

   ci_checks: mode func, 12 failures
     setup: Warning: There is 1 unconstrained endpoint. out_frame
     reset: no timed path to out_valid through u_ingress.out_valid$_DFF_PN0_/RESET_B
     reset: no timed path to out_frame through u_ingress.out_frame$_DFF_PN0_/RESET_B
     reset: no timed path to ring_out_valid through u_ring_node.ring_out_valid$_DFF_PN0_/RESET_B
     ...

A copy of the global placement with the power spectrum macro flipped and ``in_valid`` moved to the south
edge (``check-floorplan-rejects``) gives::

   check_floorplan: 407 passed, 4 failed
     FAIL macro u_accum.u_spec_power.u_macro is MX, the plan has R0
     FAIL macro u_accum.u_spec_power.u_macro at (100.32, 974.35) in the core, the plan has (100.32, 1111.32)
     FAIL macro *u_accum*u_spec_power* has no keep-out along its pin edge
     FAIL pin in_valid is not on the west edge at the main band

A plan with the last flop of chain 3 moved to the end of chain 4 (``check-chain-plan-rejects``) gives::

   check_chain_plan: lengths 1530 1530 1530 1529 1531 1530 1530 1530
   check_chain_plan: 24503 passed, 1 failed
     FAIL chain lengths 1530 1530 1530 1529 1531 1530 1530 1530 differ by more than one flop

The placement and supply items of ``flow/ci_checks.tcl`` were also shown failing, once, on a scratch copy
of the global placement with one flop moved to the die's corner, the envelope spectrum macro moved onto
the power spectrum macro and the database's connection rules removed. It reported the macro overlap,
the flop's centre outside the core, and every port buffer's supply pins on no net.

Rehearsal
~~~~~~~~~

A rehearsal from a clean clone of commit ``2fd239a`` with this arrangement in its work tree and an empty
``HOME`` (``.ci/run``, run ``ci-20``) passed in 515 s, on a machine shared with other runs:

.. code-block:: text

   ci: function passed in 439 s
   ci: global-place passed in 447 s
   ci: chain-plan passed in 9 s
   ci: constraints-shift passed in 14 s
   ci: unit passed in 467 s
   ci: floorplan passed in 25 s
   ci: constraints-func passed in 34 s
   ci: early passed in 66 s
   ci: flow passed in 514 s
   ci: the parts took 514 s side by side
   ci: 9 of 9 steps passed

The global placement step took 4 min 8 s in synthesis, most of it in ABC's mapping on one thread, 26 s in
the floorplan and 2 min 24 s in global placement. The flow part is the longest by 47 s, and the early
sign-off is the slowest of its checks.

Rehearsal ``ci-21`` (clean clone of commit ``15aaaa9``, empty ``HOME``) is the first with the fold ECO's
configuration in the function part and the patched copy's unit benches in the unit part. It passed in
982 s, beside the first 25 minutes of the whole run ``signoff-11`` (its synthesis of the patched copy,
the ECO and the final report, at up to 8 threads):

.. code-block:: text

   ci: global-place passed in 656 s
   ci: unit passed in 665 s
   ci: chain-plan passed in 10 s
   ci: constraints-shift passed in 19 s
   ci: floorplan passed in 28 s
   ci: constraints-func passed in 31 s
   ci: early passed in 74 s
   ci: flow passed in 731 s
   ci: function passed in 980 s
   ci: the parts took 981 s side by side
   ci: 9 of 9 steps passed

The function part now sets the floor: the release's configuration took about 485 s and the fold
ECO's about 495 s after it, by their reports' times, the mutants being the longest check of each (485 s
and 494 s).

Rehearsal ``ci-22`` (clean clone of commit ``dcf6db9``, empty ``HOME``, on an otherwise idle machine)
passed in 836 s, within the 20 minutes:

.. code-block:: text

   ci: global-place passed in 400 s
   ci: chain-plan passed in 8 s
   ci: constraints-shift passed in 19 s
   ci: floorplan passed in 23 s
   ci: constraints-func passed in 28 s
   ci: early passed in 65 s
   ci: flow passed in 465 s
   ci: unit passed in 530 s
   ci: function passed in 835 s
   ci: the parts took 835 s side by side
   ci: 9 of 9 steps passed

The function part sets the floor there too: the release's configuration about 400 s and the fold
ECO's about 437 s, by their reports' times.

Rehearsal ``ci-23`` (clean clone of commit ``5fd61f4``, empty ``HOME``, ``CI=true bash .ci/run``, on an
idle machine just after run ``signoff-12``) passed its 9 steps in about 13 minutes (12:43 to 12:56):
flow 462 s, unit 517 s, function 769 s side by side.

Rehearsals ``ci-21`` to ``ci-23`` ran at commits that held the fold ECO. Their function part judged
release 1.2's configuration and then the fold ECO's, and their unit part ran the benches of the ECO's
patched copy after the project's own. Since release 2.0 the function part judges one configuration,
the unit part runs ``make unit`` with ``--high``, and the global placement step adds the spare
clusters, whose check and its two damaged copies run in the floorplan step.

Rehearsal ``ci-24`` (clean clone of commit ``81f6918``, empty ``HOME``, ``CI=true bash .ci/run``) is the
first of release 2.0. It passed its 9 steps in 483 s, beside the final report and extraction of run
``spares-01``: unit 293 s, function 445 s, flow 482 s (global placement with the spares 423 s, floorplan
step 36 s).
Rehearsal ``ci-25`` (clean clone of commit ``652f076``, the same way, beside the own checks of
``spares-01``) passed its 9 steps in 620 s: unit 345 s, function 501 s, flow 619 s.
Rehearsal ``ci-26`` (clean clone of commit ``d7fb63f``, the ECO in two rounds, with an empty ``HOME``
and only ``PATH`` kept, ``bash .ci/run``, beside the DRC of run ``signoff-14`` and the sign-off of run
``eco-11``) passed its 9 steps in 551 s: unit 291 s, function 434 s, flow 550 s.

Before CI stopped at global placement, its flow part ran on through design repair, legalization, setup
repair and stitching, and CI took 2,060 s in rehearsal ``ci-18`` and 2,054 s in ``ci-19``. The design
repair (``3_4_place_resized``) alone took 1,184 s and 1,280 s of that, at the settings that the
sign-off database is built with.

Not covered
-----------

The following are not checked by the top-level bench, or only in part:

* A reset pin that changes in the same time step as a rising edge of either clock. The bench moves such
  a change 1 ns later, because the outcome would depend on the simulator's event order.
* The race of F6 itself, a reset that reaches some flops behind a macro or a port before an edge and
  others after it. A zero-delay simulation cannot show it, so the bench checks that every output changes
  only on an edge, and static timing covers the paths from each reset synchronizer.
* The configuration captured by the core after a ring reset in the start transfer. The results of such a
  classification are discarded by definition, so the bench checks only that the start is cleanly taken or
  dropped and that both sides agree.
* The results copy is swept in every core cycle only from 9 to 14 cycles after the expected done, where
  the outcome was seen to change (between 10 and 11), because each point costs a whole classification.
  The expected done comes from ``CYCLES``, so a change in the post-processing time moves the window.
* A window command while another is still busy cannot be produced from one ring master, because packets
  are at least 8 ring cycles apart and a command ends in fewer.
* ``FLAGS`` bit 1 (spectrum saturated) cannot be set with 16-bit FFT words (see the accumulator's unit
  page), so the full-scale tone shows the envelope flag only.
* At 128 points only ``test=spectral_128`` and ``test=line_128`` run, on four cases with the one-leaf
  table. The other runs' cases are generated for 256 points, so the tree walk, the classification time,
  the stream and the resets are judged at 256 points alone. The random spectrum words exist only in the
  Verilator build of ``tests/unit/run_points128.sh``, since the bench reaches the macro model's array by
  name. Sign-off's bench check and the gate-level runs start the macros as the kit's model does.
* Impulses through the delay lines (R2) and a noise-only ring fit (R17) are left to the unit benches. The
  four-state walk on an unloaded table (R16) is the ``+classify`` run of the four-state simulation, one of
  the own checks of ``make signoff``. It passes on the routed netlist of run ``signoff-03`` and, with the
  phase sums in the fill, on the ECO database of run ``signoff-07``. In ``signoff-08`` it passed as part
  of the run. In ``signoff-09`` it ran over its one-hour limit beside the command's DRC on both seeds,
  which is that run's result; run again on the same database it passed in 48 minutes (all 17 results
  known and equal on both seeds), and its limit is now two hours. In ``signoff-10`` it passed as part of
  the run, beside the DRC (simulation 1,872 and 1,863 s).
* The clock layer passes are guarded by an own spacing check (``flow/spacing.tcl``), which measures the
  gaps between the nets that a pass routed and every other wire, including the router's wire patches. It
  rejected a copy with one Metal3 box placed 0.1 um from another net's wire, and on the unmended passes
  of run ``layers-02`` it found the 6 spacing faults of the command's routing check and 4 trunk-rule
  spacing misses. It reads wires, patches, special wires and vias only, not pins, obstructions, cut
  layers or end-of-line rules. Since ``93d2eb8`` it is also the own check ``trunk-spacing`` of every
  trunk net on the final database, which must report the same damaged box (seen in ``layers-03`` and
  ``signoff-10``), and ``trunk-spacing-routed`` on the route step's database, which has no damaged
  copy of its own.
* In run ``signoff-07`` mutants 0, 5, 12, 90, 96, 103, 105 and 106 survive the top-level bench (27 of
  30 and 15 of 20 control caught, above both bars). They are the third draw's survivors under the same
  numbers, which the Mutants section explains. Mutant 4, a twiddle correction bit, survived in
  ``signoff-06`` and is caught since by ``test=rates_odd`` and by the twiddle multiplier's unit
  testbench. Mutant 12 (the divider) is caught only by the
  divider's unit testbench, mutant 106 (the spectral estimator's carry) is equivalent, and no test at the
  ports can catch the other six.
* Two probes of the model found rate misses that no case covers: BPSK at 56 bins gives ``RATE_BIN`` 4,
  and QPSK at 20 bins with roll-off 0.25 gives bin 7 or no line at all. The first rate cases were chosen
  among signals whose line the line search finds (roll-off 0.35 and above, not BPSK). Even at 0.35 it
  finds about two thirds of the measured lines (the line search unit page gives the sweep), so the rate
  cases show the unit working, not its hit rate. The two listed misses of ``test=rates`` (roll-off 0.2 at
  64 and 160 bins) show two of the failures.
