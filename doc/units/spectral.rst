Spectral estimator
==================

``amc_spectral`` (instance ``u_spectral``) turns the averaged power spectrum into five features: total
power, band centre, occupied bandwidth B, the -3 dB width and the roll-off. It reads the ``FFT_POINTS``
words of ``u_accum.u_spec_power`` twice, always from bin -``FFT_POINTS``/2 up to bin ``FFT_POINTS``/2 - 1,
so that a band that sits around DC is seen in one piece. Every figure is an exact integer function of
those words, and the reference model (``model/spectral.py``) gives the same words bit for bit. At 128
points the macro's words 128 to 255 are never written, and the unit never reads them.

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
     - One-cycle pulse that begins a run
   * - ``done``
     - out
     - Level. Low from the cycle after ``start`` until the results are valid, then high until the next
       ``start``
   * - ``rd_en``, ``rd_addr[7:0]``
     - out
     - Read of the power spectrum, data in ``rd_data`` two cycles later
   * - ``rd_data[31:0]``
     - in
     - Power spectrum word, natural FFT order
   * - ``total_power``, ``centre``, ``bandwidth``, ``width_3db``, ``rolloff``
     - out
     - Results, 32 bits each, held until the next run writes them

``bandwidth`` and ``width_3db`` are valid when ``done`` rises. The line search takes the first as B and
the second to decide whether the rate line is seen at its alias.

Operation
---------

We write N for ``FFT_POINTS`` and number the bins on the signed axis, k = -N/2 to N/2 - 1, where natural
address a holds bin a for a below N/2 and bin a - N otherwise. At 256 points that is k = -128 to 127. S(k)
is the word of bin k and C(k) the cumulative sum of S from bin -N/2 up to and including bin k, so the
total power P is C(N/2 - 1). P needs 40 bits.

The first pass sums P, keeps the peak word and adds up C(k) over all N bins into a sum Q. That gives
the first moment without a multiplier, because

.. math::

   \sum_k k\,S(k) = \frac{N}{2}\,P - Q .

The divider then forms D = floor(P / 200) while the moment is turned into its sign and magnitude. The
second pass runs the cumulative sum again and compares it with D and P - D, and marks the first and last
bins that reach half the peak. The centre division runs alongside the second pass, and the roll-off
division follows it.

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Result
     - Definition
   * - ``total_power``
     - P >> 8 at either length. P is at most N x (2\ :sup:`32` - 1), so this always fits 32 bits and
       never saturates
   * - ``centre``
     - With M = (N/2) P - Q, the magnitude floor((2 \|M\| + P) / (2 P)) carries the sign of M. This is the
       power-weighted mean bin rounded half away from zero, as a two's complement word
   * - ``bandwidth``
     - high - low + 1, where low is the first bin with C(k) > D and high the first bin with
       C(k) >= P - D
   * - ``width_3db``
     - last - first + 1 over the bins with 2 S(k) >= peak
   * - ``rolloff``
     - q - 256 where q = floor(256 B / width_3db), or 0 when q is at most 256. Eight fraction bits

The two edge tests are the 0.5% and 99.5% points without a multiply. For an integer C, C > P/200 holds
exactly when C > floor(P/200), and C >= 199 P / 200 exactly when C >= P - floor(P/200). The lower edge is
the first bin where the cumulative power passes 0.5% of P, and the upper edge the first where it reaches
99.5%.

An empty spectrum (P = 0) gives zero in all five results, B included, and ends after the first pass. A
zero B makes the line search range empty, which is what we want when there is no signal.

As an example, at 256 points an ideal raised-cosine power spectrum at Rs = 32 bins with α = 0.35 and a
peak of 1,000,000 gives ``total_power`` 124,999, ``centre`` 0, ``bandwidth`` 39, ``width_3db`` 33 and
``rolloff`` 46 (0.18). B comes out at 39 rather than Rs(1 + α) = 43 because the outer parts of the
roll-off hold little power. The envelope line at 32 still lies inside the searched range. Moving the same
band to -20 bins gives ``centre`` 0xFFFFFFEC.

Divider
-------

``amc_divider`` is the sequential restoring divider of this unit, the line search and the ring fitter,
one instance in each. It takes ``DIVISOR_W`` divisor bits and a dividend of ``DIVISOR_W + QUOTIENT_W``
bits and produces one quotient bit per cycle for ``steps`` cycles, with ``done`` pulsed for one cycle at
the end. The caller left-aligns the dividend by ``QUOTIENT_W - steps`` bits and must guarantee that the
top ``DIVISOR_W`` bits are below the divisor, which holds whenever the quotient fits in ``steps`` bits.
The quotient is then exact. The divisor is registered at ``start``. A zero divisor gives all ones in the
stepped bits, and every caller avoids it. The divider has a unit testbench of its own
(``tb/unit/divider_tb.sv``, run by ``tests/unit/run_post.sh``), which checks 400 quotients at each of the
three sizes against the divider model, with vectors chosen so that any bit of a split step's low
difference stuck at 0 or at 1 changes at least one of them.

With ``SPLIT`` set, each step takes two cycles. The first registers the low two thirds of the trial
difference and their borrow, and the second forms the high third, whose sign selects the new remainder.
The spectral estimator (41-bit divisor) and the line search (33-bit divisor) set it, because a full
trial subtraction and the fan-out of its sign to every remainder bit do not fit one cycle at those
widths. The ring fitter keeps one step a cycle, since its 16-bit divisor fits and its update divisions
are on the critical cycle count.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Division
     - Divisor
     - Steps
     - Quotient bound
   * - D = P / 200
     - 200
     - 33
     - P < 2\ :sup:`40`
   * - Centre
     - 2 P
     - 8
     - N/2
   * - Roll-off ratio
     - width_3db
     - 17
     - 65,536

Cycles
------

At 256 points a run takes 627 cycles from ``start`` to ``done`` for any spectrum with power, and 263 for
an empty one. The two passes take 261 cycles each (256 reads, the read latency and the split sums), the
edge division 66 and the roll-off division 34, and the centre division is hidden in the second pass.
These counts come from the unit testbench run by ``tests/unit/run_post.sh``. At 128 points each pass
reads 128 words fewer, so a run takes 371 cycles.

Pipeline
--------

The read word is registered inside the unit before it is added, because it comes straight from the
wrapper's read register across the macro. Every wide sum is then split at bit 20 with a registered
carry. The high half of the cumulative power C(k) is formed one cycle after its low half, the moment
sum Q follows the same skew one cycle later, and in the second pass the two edge tests take their low
borrow from the low half and finish on the high half in the next cycle. A pass therefore ends two
cycles after its last word is registered.

The sign and magnitude of M and the numerator 2 \|M\| + P are formed in six steps of one half each
while the edge division runs, and P - D is formed in the two cycles after it. No carry chain in the
unit is longer than 30 bits outside the divider.

Clocking and reset
------------------

The unit runs on its own clock gate, enabled by ``start`` or a run in progress. The read enable and
address sit on the free-running clock with a synchronous reset, so a core reset closes the read port on
the next edge even though the gate has shut. The results reset to zero.

Verification
------------

The unit testbench (``tb/unit/spectral_tb.sv``) compares every result with the model on 64 spectra:
raised-cosine bands of several widths and offsets, bands at both ends of the axis, a DC spike, single
bins at -128 and 127, an empty spectrum, all words saturated, a flat spectrum, a band over a noise floor,
measured spectra of QPSK, 8PSK and 16APSK, 40 random bands over a small floor (some running off either
end of the axis), and random words. It also resets the core in the middle of a
pass and checks that the read port closes. Each run of ``tests/unit/run_post.sh`` also feeds the bench one
deliberately wrong expected word and requires it to fail.

The unit testbench runs at 256 points. At 128 points the unit is checked through the whole datapath by
the top-level run ``test=spectral_128`` (see *Kiviuq-AMC verification*, section Runs at 128 points),
with the unwritten words of the spectrum macro filled with random values, so that a read of any of them
changes a result.
