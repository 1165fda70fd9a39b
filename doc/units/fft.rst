FFT
===

``amc_fft`` (instance ``u_fft``) transforms each windowed frame of ``FFT_POINTS`` samples into
``FFT_POINTS`` bins. It is a radix-2² single-path delay feedback (SDF) pipeline with 16+16-bit words. A
frame streams in one sample at a time and its bins stream out, in bit-reversed order, while the next
frame comes in. At 256 points there are eight butterflies with feedback delays of 128, 64, 32, 16, 8, 4,
2 and 1 samples, and a twiddle multiplier follows the second, fourth and sixth. At 128 points the delays
are 64 down to 1 and the seventh butterfly ends the chain. The two longest delays are the SRAMs
``u_delay128`` and ``u_delay64`` whatever the length, and the others are flops. The reference model is
``model/fft.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Function
   * - ``in_valid``, ``in_re[11:0]``, ``in_im[11:0]``
     - in
     - Windowed sample, two's complement
   * - ``in_first``
     - in
     - With ``in_valid``, sample 0 of a frame
   * - ``in_kind``
     - in
     - Frame kind (power 0, envelope 1), the same on every sample of a frame
   * - ``drain``
     - in
     - While high and ``in_valid`` is low, the FFT advances every cycle with a zero sample
   * - ``out_valid``
     - out
     - A bin of a real frame is on ``out_re``, ``out_im``
   * - ``out_re[15:0]``, ``out_im[15:0]``
     - out
     - Bin value, two's complement
   * - ``out_bin[FFT_BITS-1:0]``
     - out
     - Natural index of the bin
   * - ``out_first``, ``out_kind``
     - out
     - With ``out_valid``, the first bin of a frame (always bin 0), and the frame's kind
   * - ``scan_en``, ``scan_mode``
     - in
     - To every clock gate, and to both SRAM wrappers

Operation
---------

The FFT advances on ``in_valid`` or ``drain``, and each advance puts one sample into the pipeline. The
sample carries a tag down the pipeline: its position in the frame, its frame kind and a whole-frame flag.
The position counts advances from ``in_first`` (which sets it to 0) and wraps at ``FFT_POINTS``. Every
butterfly, rotation and twiddle is steered by the position of the sample in front of it, never by a cycle
count, so gaps in ``in_valid`` only stretch the stream. The flop delay lines shift only when a sample
reaches their butterfly, behind their own clock gate, and the SRAM delays count samples as described
below.

Butterfly k (k = 0 first) has span D = ``FFT_POINTS``/2\ :sup:`k+1`. While bit log2(D) of the position is
0 the input goes into the delay and the delay's head goes out. While that bit is 1 the head u and the
input x are combined: (u + x)/2 goes out and (u - x)/2 goes into the delay. In the second butterfly of
each pair (k odd) the input is first multiplied by -j when bit log2(D) is 1 and bit log2(2D) is 0.

The SDF pipeline holds ``FFT_POINTS`` - 1 samples, so element e of a frame's output (e in bit-reversed
order, ``out_bin`` = bitrev(e)) leaves beside the sample one position before it in the next frame, and
element 0 leaves beside the frame's own last sample. For example, at 256 points bin 0 of frame F leaves
with sample 255 of frame F, bin 128 with sample 0 of frame F+1, bin 64 with sample 1, and so on.

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Definition
   * - Input
     - x = 8 · in (12-bit sample shifted left by 3 into 16 bits)
   * - Butterfly
     - floor((u + x)/2) and floor((u - x)/2), each component, one carry chain each
   * - Rotation
     - (re, im) · (-j) = (im, -re), exact
   * - Cosine table
     - T[j] = round(32767 · cos(2πj/256)) for j = 0 to 64, unsigned 15 bits, generated into
       ``amc_fft_cosine_table`` by ``python3 -m model.fft --table``
   * - cos and sin
     - C[m] = T[m mod 64] or T[64 - (m mod 64)] as m is in an even or odd quadrant, negated in the
       second and third quadrants. S[m] = C[(m - 64) mod 256]
   * - Twiddle after butterfly k
     - With r = (position + D) mod 4D, the exponent is (r mod D) · (2·r\ :sub:`D` + r\ :sub:`2D`), where
       r\ :sub:`D` and r\ :sub:`2D` are bits log2(D) and log2(2D) of r. The table angle is m = exponent ·
       256/(4D)
   * - Twiddle product
     - re' = floor((re·C + im·S + 2\ :sup:`14`)/2\ :sup:`15`), im' = floor((im·C - re·S +
       2\ :sup:`14`)/2\ :sup:`15`), that is round half up

Every butterfly halves, and there are log2(``FFT_POINTS``) of them, so the output is the DFT of the input
samples divided by 32 at 256 points (8/256) and by 16 at 128 points (8/128). The twiddle magnitude is
32767/32768 of one, which is below any other error. Truncation in the butterflies biases the result low
by a fraction of an LSB a stage. Against ``numpy.fft`` at the same scale, the model's largest error over
200 random full-scale frames, a constant and a tone was 3.05 LSB at 256 points and 2.86 LSB at 128
(``python3 -m model.fft``).

Overflow cannot occur. The window output is within ±2047, so the first word has a magnitude of at most
8 · 2047 · √2 = 23,159. Neither a halving butterfly nor a twiddle of magnitude below one can raise the
magnitude of a word, apart from under one LSB of rounding each, so every component stays below 23,200,
well inside 16 bits. Downstream, re² + im² of an output is below 2\ :sup:`30`.

Twiddle multipliers
-------------------

Each twiddle multiplier takes four cycles. In the first the angle is formed from the position and both
table values are looked up, as a 15-bit magnitude and a sign. In the second, radix-4 Booth digits of the
magnitudes select 16 partial products for each output, 31 bits wide. A sign is applied by negating every
digit, so it costs no adder. The +1 of each inverted row and the rounding constant make two more rows,
and a carry-save tree reduces the 18 rows to two. The last two cycles add those two rows, bits 15:0
first, then 30:16 with the carry, and bits 30:15 are the result. The same tree and sliced adder
(``amc_fft_csa``, ``amc_fft_adder``) serve the window unit.

SRAM delays
-----------

The feedback delays of the first two butterflies (``FFT_POINTS``/2 and /4 samples) are in the two-port
SRAMs behind ``amc_sram_2p``. Port A writes and port B reads, with a 32-bit word of 16 bits real (high)
and 16 bits imaginary (low). The slot of a sample is its position modulo the span. A sample reads its
slot in the cycle it arrives, waits two cycles with its slot for the read data, and is combined with the
head in the third. The feedback word is written back to the same slot in the fourth cycle. The next
sample to use that slot is a whole span (at least 32 samples) later, so the delay is exactly the span in
samples however ``in_valid`` is spaced, and a read and a write of one slot normally never meet.

One exception exists. A restart (``in_first`` while the count is not 0, as after a drain of arbitrary
length) can bring a slot round again within three cycles, while its write is still pending. The read is
then dropped, and the sample gets stale data. It belongs to a frame that the restart cut short, which is
never marked real. The unit test ``restart`` meets this case on both SRAMs, and without the guard the
wrapper's same-address assertion fires.

The read and write enables come from flops with a synchronous reset, and the addresses from flops with
no reset, so the enables change only on clock edges.

Frames, drain and restart
-------------------------

A sample is real when ``in_valid`` brought it and a drain sample otherwise, with zero data. A frame is
real when all its samples were real and arrived as one run of positions from 0. The output stage takes
the frame's kind and real flag from the tag of the frame's last sample, which leaves beside bin 0, and
holds them for the rest of the frame. ``out_valid`` is high only for bins of real frames. A break in the
position sequence at the output, which a restart causes, drops the rest of the frame that is leaving.

After the last frame of a collection the sequencer raises ``drain``. The last real frame's bins then leave
during the next ``FFT_POINTS`` advances, and the drain frame itself never raises ``out_valid``. A drain
shorter than that cuts the last frame short, so the sequencer must drain for at least ``FFT_POINTS`` +
25 cycles.

Latency
-------

With a sample in every cycle, bin 0 of a frame leaves ``FFT_BITS`` + 17 cycles after the frame's last
sample entered (25 at 256 points, 24 at 128), and one bin follows per further advance. From the first
sample of a frame to its first bin is 280 cycles at 256 points and 151 at 128, measured by the unit
testbench's ``stream`` run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Cycles
     - Count
   * - Input register
     - 1
     - 1
   * - SRAM butterfly (read, two waits, combine)
     - 3
     - 2
   * - Flop butterfly
     - 1
     - ``FFT_BITS`` - 2
   * - Twiddle multiplier
     - 4
     - 3
   * - Output register
     - 1
     - 1

Clocking and reset
------------------

The pipeline registers run on a unit clock gate that is on while a sample advances and for the 25 (24)
cycles after the last advance, which is the pipeline depth. Each flop delay line has its own gate,
enabled by a sample at its butterfly. ``scan_en`` opens every gate. The valid flags, the position count,
the whole-frame flag, the frame flags at the output and the SRAM enables take a synchronous core reset,
so a reset drops every sample in flight and ``out_valid`` falls on the next edge. Data, tags and delay
contents take no reset. A frame that was in the pipeline at reset never raises ``out_valid``.

Verification
------------

``tests/unit/run_fft.sh`` builds the testbench ``tb/unit/fft_tb.sv`` with Verilator at 256 points and with
a copy of the package at 128 points, with the kit's behavioural SRAM model and a model of the kit's clock
gate (``tb/models/sg13g2_slgcp_1.v``). It compares every bin, its index, ``out_first`` and ``out_kind``
with vectors that ``tests/unit/fft_vectors.py`` writes from the model, and fails on a bin too many or too
few. The frames are impulses at n = 0, ``FFT_POINTS``/2 and ``FFT_POINTS``/4, four random frames, a
full-scale complex tone between bins, a constant at -2048, a non-negative real frame, -20 dBFS noise and
a full-scale alternating sign.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - Run
     - Traffic
     - 256
     - 128
   * - ``stream``
     - 12 frames back to back, then a drain with ``in_valid`` low
     - pass
     - pass
   * - ``gaps``
     - The same with random gaps of 1 to 5 cycles before a quarter of the samples (seeds 1 and 2)
     - pass
     - pass
   * - ``restart``
     - A frame, a drain of ``FFT_POINTS`` + 13 cycles, a frame cut after ``FFT_POINTS``/2 + 3 samples,
       two whole frames and a drain. Only the three whole frames may leave
     - pass
     - pass
   * - ``cut``
     - A frame, a second frame cut after ``FFT_POINTS``/2 + 3 samples, two whole frames and a drain.
       The first frame leaves only its first ``FFT_POINTS``/2 + 4 bins
     - pass
     - pass
   * - ``reset``
     - A core reset a third of the way into the second frame, then two frames and a drain. Only those
       two may leave after the reset
     - pass
     - pass

The script was seen to fail on a copy of the vectors with one expected bin changed. The ``restart`` run
was seen to stop on the SRAM wrapper's assertion with the read guard taken out, and the ``cut`` run to
fail with the position-sequence check at the output tied true. The random-gap runs
cover the cycle right after a gap. The unit testbench does not check the clock gates under ``scan_en``,
and it drives no restart with gaps in valid.

Synthesis
---------

The unit was synthesized alone with Yosys (``synth -flatten``, then ``abc -D 7300`` on the kit's slow
Liberty at 1.08 V and 125 C, SRAMs as black boxes) and timed in OpenSTA with a 7.30 ns clock, a late cell
derate of 1.1235 and ideal clocks. The raw netlist has unbuffered nets with fanouts up to 89, so it was
also run through OpenROAD ``repair_design`` and ``repair_timing`` with near-zero wire load and no
placement. These are scratch runs outside the flow (scripts in ``build/fft/synth``, not committed), and
the figures below are estimates for 256 points.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after Yosys
     - 20,709, of which 3,740 flops and 7 clock gates
   * - Cell area after Yosys
     - 359,849 um² (SRAMs not counted)
   * - Worst setup slack, Yosys netlist as mapped
     - -1.52 ns, from a tag flop with a fanout of 87
   * - Worst setup slack after repair
     - +0.11 ns, arrival 6.97 ns
   * - Cell area after repair
     - 553,918 um² with the two SRAMs (about 97,000 um² each), so about 360,000 um² of cells

The worst repaired path runs from the position bit that steers a flop butterfly (fanout 89), through the
operand select and the 17-bit sum, to the output select. At 6.97 ns it misses the aim of 5.5 ns of logic
a stage, and it has no room for wires. Decoding the steering bits one register earlier, in copies, would
take about 1.5 ns off. The twiddle multipliers, whose row select and carry-save tree were the worst path
before the digits were decoded in their first cycle, are no longer the worst.

Known weaknesses
----------------

* The flop butterfly path above is 1.5 ns over the aim, and unit timing was taken with ideal wires.
* Butterfly truncation leaves an error of up to about 3 LSB against a float FFT at the same scale.
* The unit holds about 360,000 um² of cells, much of it the 2,016 delay flops and the three twiddle
  trees, which is more than half of the block's first cell estimate.
* The unit testbench does not exercise ``scan_en`` on the clock gates, nor a restart with gaps in
  ``in_valid``.
