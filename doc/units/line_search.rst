Line search
===========

``amc_line_search`` (instance ``u_line_search``) finds the symbol-rate line in the averaged envelope
spectrum and reports its bin and strength. The envelope is real, so its spectrum is symmetric about DC and
we only read the positive half, from the DC guard up to the occupied bandwidth B that the spectral
estimator has just found. The line lies at Rs = B/(1 + α), so it is inside that range. The reference
model is ``model/line_search.py``.

The line is not the largest bin of the range. On measured spectra of pulse-shaped PSK, the continuous
part of the fourth-power envelope is a broad hump that peaks near Rs/2 and falls towards B, and the line
at Rs sits on its falling slope. For QPSK at Rs = 32 bins, α = 0.35 and 25 dB, the bins around 16 are
larger than the line at 32, so the largest bin is 16. The line is narrow, though. A line on bin k puts
its power into bins k - 1 to k + 1 (the main lobe of the Hann window), while the continuum changes
slowly over a few bins. We therefore compare every bin with the mean of the two bins two away, which
hold none of the line's power and follow the slope of the continuum. The bin that stands out most above
that local mean is the line.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``start``
     - in
     - One-cycle pulse, given after the spectral estimator's ``done``
   * - ``done``
     - out
     - Level. Low from the cycle after ``start`` until the results are valid, then high until the next
       ``start``
   * - ``bandwidth[31:0]``
     - in
     - B from the spectral estimator, read at ``start``
   * - ``width_3db[31:0]``
     - in
     - -3 dB width from the spectral estimator, read at ``start``
   * - ``guard[7:0]``
     - in
     - ``LINE_GUARD``, the bins next to DC that are left out, read at ``start``
   * - ``rd_en``, ``rd_addr[7:0]``, ``rd_data[31:0]``
     - out, out, in
     - Read of the envelope spectrum, data two cycles after the address
   * - ``rate_bin``, ``line_strength``
     - out
     - Results, 32 bits each

Arithmetic
----------

The search covers bins first = ``guard`` to last = min(B, ``FFT_POINTS``/2 - 1), which is 127 at 256
points and 63 at 128, so n = last - first + 1 bins. S(k) is the envelope word at natural address k, with
addresses taken modulo ``FFT_POINTS``, and T(k) = S(k - 2) + S(k + 2) is the sum of its two side bins.
The side bins of bins 0 and 1 are therefore bins -2 and -1, at addresses ``FFT_POINTS`` - 2 and
``FFT_POINTS`` - 1 (126 and 127 at 128 points). The unit reads addresses first - 2 up to last + 2 in
order (n + 4 words) and slides a five-word window along them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Term
     - Definition
   * - Candidate
     - A bin k in the range with 4 S(k) >= 3 T(k), that is a bin at least 1.5 times the mean of its
       side bins
   * - Excess
     - E(k) = 2 S(k) - T(k), twice the height of bin k over that mean
   * - ``rate_bin``
     - The candidate k with the largest positive excess, the lowest bin on ties, or ``FFT_POINTS`` - k
       when ``width_3db`` is above ``FFT_POINTS``/2 - 1. 0 when no bin has a positive excess as a candidate
   * - ``line_strength``
     - floor(512 S / T) for the winning bin, the line over the mean of its side bins with 8 fraction
       bits. It is 65,535 when that quotient does not fit 16 bits (S >= 128 T, which includes T = 0),
       and 0 when there is no line

The surroundings of ``LINE_STRENGTH`` are therefore the two side bins of the line, not the whole
searched range. A reported line always has a strength of at least 384 (1.5). When first is above last
the range is empty, nothing is read, and both results are 0. A zero or flat spectrum has no candidate.

The fold covers symbol rates above half the sample rate. The -3 dB width of a raised-cosine band is
close to Rs, and when Rs is above ``FFT_POINTS``/2 the envelope line at Rs shows at its alias
``FFT_POINTS`` - Rs in the half that we search. QPSK at Rs = 160 bins and α = 0.35 at 256 points, for
example, has a -3 dB width of 154 and its line at bin 96, and the unit reports 160. The folded word
reaches ``FFT_POINTS`` - 2 for a guard of 2, and ``FFT_POINTS`` itself for a line on bin 0 with a guard
of 0.

T needs 33 bits and 3 T 35 bits, and E fits 33 bits for every candidate. The saturation test is
floor(S / 128) >= T. Otherwise the divider (see Spectral estimator, Divider) takes 512 S as its dividend
and T as its divisor for 16 steps, and the quotient is below 65,536 by that test.

The 1.5 threshold sits well above the scatter of an averaged bin. Each bin is the sum of 64 frames, so
on a smooth continuum it varies by about one eighth of its mean, and a bin reaches 1.5 times the mean
of its side bins only at about four times that spread. The side bins sit two away because a line that
falls between two bins still leaves under 3% of its power two bins from the nearer one.

As an example, QPSK at Rs = 32 bins, α = 0.35, 25 dB, through the window, FFT and accumulator models,
gives B = 39 and a search over bins 2 to 39. The hump near bin 16 holds the largest words but never
reaches 1.5 times its side bins, while bin 32 does, so ``rate_bin`` is 32 with a strength near 4.

Cycles
------

Here n is the number of candidate bins, min(B, ``FFT_POINTS``/2 - 1) - guard + 1. A run takes n + 49
cycles when the strength needs the division, n + 16 when it saturates and n + 15 when there is no line,
so 177 at most at 256 points (n = 128, guard 0) and 113 at 128 points (n = 64). An empty range takes 2
cycles. The three counts are read from the unit testbench run by ``tests/unit/run_post.sh``, whose
longest run is 175 cycles (n = 126 with a division), and the maximum follows from them. With the
spectral estimator, the two units take at most
804 cycles at 256 points and 484 at 128.

The window test is pipelined over six stages, and every sum and comparison in it is split at bit 16 or
17 with the carry or borrow registered between stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - A
     - Low half of the side sum S
   * - B
     - High half of S
   * - C
     - Low parts of 2 L - S and 3 S
   * - D
     - High parts of 2 L - S and 3 S, low borrow of 4 L - 3 S
   * - E
     - Candidate test 4 L >= 3 S
   * - F
     - Comparison with the best excess so far

The divider runs with two cycles a step (see Spectral estimator, Divider).

Clocking and reset
------------------

The unit has its own clock gate, enabled by ``start`` or a run in progress. The read enable and address
sit on the free-running clock with a synchronous reset, so a core reset closes the read port on the next
edge. The results and the pipeline's valid flags reset to zero.

Verification
------------

The unit testbench (``tb/unit/line_search_tb.sv``) compares both results with the model on 56 cases and
checks that every run reads exactly n + 4 words (none for an empty range). The cases are synthetic lines
at rates 5 to 120, thirteen spectra of QPSK, 8PSK, BPSK and 16APSK from the bit-exact window, FFT and
accumulator models at rates 8 to 176, roll-offs 0.2 to 0.5, carrier offsets 0, ±6 and ±17 bins and SNRs
from 10 dB to noiseless, a line on bin 127 and on the guard, guards of 0, 1, 127, 128 and 255 (the
first two read across address 0), the candidate threshold met exactly and missed by one, equal excesses,
the strength at and next to saturation, zero side bins, full-scale words, an empty, flat and all-zero
spectrum, and random words, bandwidths and widths. The fold is tested at a -3 dB width of 127, 128,
256 and 2\ :sup:`32` - 1, and on a line at bin 0 that folds to 256. On a copy of the RTL at release
1.2's threshold (fold above 128), the bench fails on the case at 128. It also resets the core during the
scan.

The unit testbench runs at 256 points. At 128 points the top-level run ``test=line_128`` searches from
bins 0 and 1 of a constant input, whose side bins -2 and -1 come from the top of the 128 words (see
*Kiviuq-AMC verification*, section Runs at 128 points).

``tests/unit/line_rate_check.py`` runs the model on the same measured chain over every kind, rate and
roll-off (96 cases, with the offset and SNR stepped along the grid) and requires each case to find its
rate or to be a listed miss with the listed reason. It does the same for five cases of the top-level
testbench through the whole-datapath model: ``qpsk_r160`` and ``8psk_r136`` must find their rates,
while ``qpsk_r64_a20``, ``qpsk_r160_a20`` and ``qpsk_r136_a50`` are listed misses. The check fails
when a listed case starts to find its rate, which we saw once by listing ``qpsk_r160`` as a miss. With
``--full`` it sweeps all 1,920 combinations of kind, rate, roll-off, offset and SNR. The sweep gives
these hit counts, against the largest-bin rule that the unit used before on the same spectra:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cases
     - Largest bin
     - This rule
   * - Roll-off 0.5 (480)
     - 444
     - 480
   * - Roll-off 0.35 (480)
     - 136
     - 313
   * - Roll-off 0.25 (480)
     - 0
     - 130
   * - Roll-off 0.2 (480)
     - 0
     - 33
   * - All (1,920)
     - 580
     - 956

The rule hardly depends on the noise. From noiseless to 10 dB it finds 245, 241, 239 and 231 of 480.
The fold changes none of these, because no spectrum of the sweep has a -3 dB width above 61 bins, and
a rerun of ``--full`` after the fold gave 956 again.

Known weaknesses
----------------

Every miss of the check's grid is a case where the line at Rs does not reach 1.5 times the mean of its
side bins, so it is not a line that the unit can see. This covers most cases at roll-offs of 0.2 and
0.25, where the line is weak against the continuum, BPSK up to a roll-off of 0.35, and Rs = 8 bins below
a roll-off of 0.5, where the whole envelope band is only a few bins wide. In the full sweep, 624 of the
964 misses report no line (rate 0). The other 340 report a bin of the continuum or of the noise with a
strength of at most 534 (2.09). Found lines start at 387, so the strength alone cannot tell the two
apart, and the tree should expect a wrong rate below a strength of about 2.

Noise at 15 dB and below still widens B to 170 to 230 bins, so the search then runs up to bin 127. That
costs cycles but few hits, because the noise above the band seldom passes the candidate test. A guard
of 0 or 1 lets the DC term or its Hann side bin into the search, and it will usually win. The default
guard is 2.

At 10 dB a few envelope samples of some cases exceed 12 bits at the default ``ENV_SHIFT`` and saturate
in the window unit (68 of the 1,920 sweep cases, all at 10 dB). None of the cases needed another shift.

A low roll-off at a high rate is no easier. QPSK at Rs = 64 bins (4 samples per symbol), α = 0.2 and
25 dB (case ``qpsk_r64_a20``) has B = 70 and words of 330, 210, 198, 136 and 90 on bins 62 to 66, so the
line bin stands at 0.94 times the mean of its side bins and the unit reports bin 41 of the continuum
with a strength of 431. The line is missing from the fourth-power envelope itself, not lost in our
arithmetic. A floating-point FFT of the same windowed envelope words gives 0.98, and a floating-point
fourth-power envelope of twelve other symbol sequences gives 0.70 to 1.43. The square \|x\|² would show
a line near 8 times its side bins for this signal, but the block's envelope is the fourth power. We also
tried other rules on the same spectra. Ranking candidates by S/T instead of by their excess, from 1.25
times the side mean, finds 1,029 of the 1,920 sweep lines instead of 956 but reports a wrong rate 796
times instead of 340 (a scratch comparison on the spectra of the full sweep). A background fitted through
the bins two and four away, or a line summed over three bins, finds fewer. None of them finds this case, so the rule stays as it is and the case stays a
listed miss. The same holds for ``qpsk_r160_a20`` (Rs = 160, α = 0.2), which reports 141.

The fold depends on the -3 dB width, which comes out a few bins below Rs. ``line_rate_check.py --high``
runs QPSK and 8PSK at Rs = 120, 128, 136, 160 and 176 bins, α = 0.35 and 0.5, at 25 and 15 dB, and
finds widths of 110 to 113, 117 to 121, 125 to 132, 150 to 154 and 166 to 172 bins. The unit folds
above a width of 127 (``FOLD_WIDTH``), one bin below half the FFT length. The specification's line
search fold section gives the reason: the widths of rates on either side of 128 bins overlap by 19 bins
(run ``fold-01``), and no lower threshold keeps every case that a threshold of 128 finds. ``--high``
finds 32 of its 36 cases (run ``signoff-12``), and the four misses, at Rs = 136 and α = 0.5 with widths
of 125 and 126, are listed with their widths. A rate between 129 and about 144 bins can therefore still
be reported at its alias, up to 2 Rs - 256 bins too low. A rate of exactly 128 bins sits at the edge of
the searched half and is reported as 127.

Release 1.2 folded above a width of 128, and there ``--high`` found 31 of its 36 cases, the other five
at Rs = 136 reporting the alias 120. Release 1.3 moved the threshold to 127 as a functional ECO on
release 1.2's database, built from commit ``f8adc97``, and release 2.0 has it in the RTL.
