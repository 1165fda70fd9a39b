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

Steering is decoded one cycle ahead. Each butterfly registers its selects from the tag that its input
register will take at the next edge, which is the input tag of the stage before it, and each twiddle
multiplier registers its table angle the same way. Both registers load on every edge of the pipeline
clock, so the early copy always matches the tag beside the data. An assertion in each butterfly and
twiddle multiplier checks this for every valid sample. A butterfly keeps each select in two flops of
opposite polarity (``take_sum`` and ``take_input``, ``rotate`` and ``straight``), each driving at most
33 mux inputs. Two copies of one polarity would be merged by Yosys.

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

Each twiddle multiplier takes four cycles. The table angle is formed from the position in the cycle
before the sample arrives. In the first cycle both table values are looked up, as a 15-bit magnitude and
a sign, and recoded into radix-4 Booth digits. The digits are registered twice, as they are for the real
rows and inverted for the imaginary rows, so that no select bit drives more than about 31 row bits. In
the second cycle the digits select 16 partial products for each output, 31 bits wide. A digit never sets
both its single and double bits, so each row bit is an AND-OR of the two multiples. A sign is applied by
negating every digit, so it costs no adder. The +1 of each inverted row and the rounding constant make
two more rows, and a carry-save tree reduces the 18 rows to two. The cosine and sine rows of one digit
share a weight, so their two +1s go into the correction row as their XOR at that weight and their AND one
bit above. A row is inverted when the top bit of its digit's triple differs from the sign of its term,
which is the table's sign, or its opposite for the sine term of the imaginary output. The table's sign
follows the quadrant, so a zero value in the second quadrant (the cosine at m = 64, the sine at m = 128)
inverts all its rows, and the correction row adds the +1s back. The last two cycles add the tree's two rows,
bits 15:0 first, then 30:16 with the carry, and bits 30:15 are the result. The same tree and sliced
adder (``amc_fft_csa``, ``amc_fft_adder``) serve the window unit.

Where a stage's angles are coarse, some digit bits never change. After butterfly 5 at 256 points every
angle is a multiple of 16, so the magnitudes are 32767, 30273, 23170, 12539 and 0 only. Digit 1 of these
is never a double, and digit 2 is always zero. The RTL writes such bits as constants (``fixed_digits``,
0 in the digit and 1 in its inverted copy) instead of flops, and an assertion checks on every valid
sample that the table's own digits agree. The other twiddle multipliers have no fixed bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Twiddle
     - Angles
     - Digit bits held at zero, cosine and sine
   * - After butterfly 5, 256 points
     - multiples of 16
     - digit 1 double, digit 2 single and double
   * - After butterfly 5, 128 points
     - multiples of 32
     - digits 1, 4 and 5 double, digits 3 and 6 single, digit 2 single and double, and the sine's digit 7 negative

Synthesis removes a flop that can only hold a constant, and the sign-off comparison of the netlist with
the RTL starts an RTL register without a partner from any value. As flops, the six inverted copies of
value 1 after butterfly 5 made the real and imaginary carry-save registers of that multiplier differ from
the netlist (run ``signoff-03``).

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

A drain sample is only taken between frames. The sequencer raises ``drain`` when the ingress has issued
the last sample of the collection, while the window's 12-stage pipeline may still hold the last samples
behind a gap in ``in_valid``. A zero taken into that gap would break the last frame, which then never
raises ``out_valid``, and the classification would wait for it forever. The FFT therefore keeps a
``frame_open`` flag, set by every real sample but the frame's last, and ignores ``drain`` while it is
set. The top-level bench's run ``test=stream`` covers it with a one-cycle gap among the last samples of a collection.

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

The twiddle multipliers have a testbench of their own, ``tb/unit/twiddle_tb.sv``, run by
``tests/unit/run_twiddle.sh``. It instantiates ``amc_fft_twiddle`` for each of the six sizes that the FFT
uses (after butterflies 1, 3 and 5, at 256 and at 128 points), gives each every position of a frame with
the next tag a cycle ahead, and compares every product, ``out_tag`` and ``out_early_tag`` with vectors that
``tests/unit/twiddle_vectors.py`` computes from the twiddle product above. *Kiviuq-AMC verification*
(section Mutants) gives its inputs and its figures.

The script was seen to fail on a copy of the vectors with one expected bin changed. The steering
assertions were seen to stop all 12 runs of ``fft_tb``, once with the early tag of the flop butterflies
taken from their own input tag and once with that of the later twiddle multipliers taken the same way.
The ``restart`` run was seen to stop on the SRAM wrapper's assertion with the read guard taken out, and
the ``cut`` run to fail with the position-sequence check at the output tied true. The fixed-digit
assertion was seen to stop the ``stream`` run at 256 points on a copy whose mask after butterfly 5 also
held digit 1's single bit. The random-gap runs
cover the cycle right after a gap. The unit testbench does not check the clock gates under ``scan_en``,
and it drives no restart with gaps in valid.

Synthesis
---------

The unit timing run synthesizes ``amc_fft`` alone with the flow's synthesis steps and settings:
``read_slang``, ``synth -flatten`` with the Kogge-Stone carry map, ``dfflibmap``, and ``abc`` with the
flow's area script at 7300 ps, on the kit's slow Liberty at 1.08 V and 125 C, with the SRAMs as black
boxes. OpenROAD then removes the ABC buffers and runs ``repair_design`` with a maximum fanout of 8,
near-zero wire RC and no placement. Timing uses a 7.30 ns clock, 0.22 ns setup uncertainty, a late cell
derate of 1.1235 and ideal clocks. Without placement ``repair_design`` buffers almost nothing, so every
high-fanout net is timed unbuffered. The scripts are scratch files outside the repository, and the
figures are estimates at 256 points unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Steering decoded at the butterfly
     - Steering decoded a cycle ahead
   * - Cells after Yosys
     - 25,685, of which 3,740 flops
     - 25,958, of which 3,869 flops
   * - Cell area after Yosys (SRAMs not counted)
     - 391,163 um²
     - 392,966 um²
   * - Area after ``repair_design``, both SRAMs included
     - 567,018 um²
     - 572,425 um²
   * - Worst path between standard-cell flops
     - 7.86 ns, slack -1.00 ns
     - 4.98 ns, slack +1.90 ns
   * - Worst path overall
     - 7.86 ns
     - 6.11 ns, the SRAM read
   * - Worst path between standard-cell flops at 128 points
     - not run
     - 5.62 ns

Before the change the five worst paths all started at one tag flop and ended in butterfly 7::

    g_stage[6].u_butterfly.out_tag[0]  ->  g_stage[7].u_delay.line[0][30]       7.86 ns
    g_stage[6].u_butterfly.out_tag[0]  ->  g_stage[7].u_butterfly.out_data[30]  7.81 ns
    g_stage[6].u_butterfly.out_tag[0]  ->  g_stage[7].u_butterfly.out_data[29]  7.73 ns

That tag bit had a fanout of 113 (2.01 ns) and fed a NAND gate of the select decode with a fanout of 49
(another 1.99 ns), ahead of the operand select and the 17-bit sum. The butterfly in ``u_stage1`` and
the twiddle carry-save cycles followed at 7.58 ns and 7.16 ns. In the twiddle cycle a digit flop with a
fanout of 50 drove an inverter with a fanout of 43, which took 3.69 ns before the tree began.

After the change the worst paths between standard-cell flops are all in the carry-save cycle of the
twiddle multiplier after butterfly 5::

    g_stage[5].g_twiddle.u_twiddle.cos_digit[0][8]  ->  re_sum_q[25]   4.98 ns
    g_stage[5].g_twiddle.u_twiddle.cos_digit[0][8]  ->  re_sum_q[26]   4.97 ns
    g_stage[5].g_twiddle.u_twiddle.cos_digit[0][8]  ->  re_sum_q[28]   4.94 ns

Butterfly 7 now starts at its ``rotate`` flop (fanout 31, 0.81 ns) and ends at 4.34 ns, and the
slowest butterfly, in ``u_stage1``, ends at 4.49 ns. The first cycle of the twiddle after butterfly 1
went from 6.03 ns to 4.29 ns. The latency is unchanged.

The worst path overall is the read of either SRAM into the read register of ``amc_sram_2p``. The macro
takes 5.91 ns from ``B_CLK`` to ``B_DOUT`` with the derate, and the register is reached at 6.11 ns.
This path was the same before the change, hidden behind the butterflies.

Known weaknesses
----------------

* The SRAM read path reaches 6.11 ns, over the 5.5 ns aim, with a slack of 0.70 ns left for wires and
  skew. It is the macro's access time into the wrapper's read register, outside the FFT's own logic.
* At 128 points the worst twiddle cycle is 5.62 ns, because ABC adds an inverter with a fanout of 14
  behind an inverted digit copy.
* Unit timing was taken with ideal wires and without fanout buffering.
* Butterfly truncation leaves an error of up to about 3 LSB against a float FFT at the same scale.
* The unit holds about 393,000 um² of cells, much of it the 2,016 delay flops and the three twiddle
  trees, which is more than half of the block's first cell estimate.
* The unit testbench does not exercise ``scan_en`` on the clock gates, nor a restart with gaps in
  ``in_valid``.
