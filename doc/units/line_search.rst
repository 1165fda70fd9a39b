Line search
===========

``amc_line_search`` (instance ``u_line_search``) finds the symbol-rate line in the averaged envelope
spectrum and reports its bin and strength. The envelope is real, so its spectrum is symmetric about DC and
we only read the positive half. The line lies at Rs = B/(1 + α), between B/2 and B on the envelope's own
axis, so the search runs from the DC guard up to the occupied bandwidth B that the spectral estimator has
just found. A mask on the power spectrum's axis would hide it, because the band there only reaches about
±B/2. The reference model is ``model/line_search.py``.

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

The search covers bins first = ``guard`` to last = min(B, 127), where 127 is ``FFT_POINTS``/2 - 1. When
first is above last the range is empty, nothing is read, and both results are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Result
     - Definition
   * - ``rate_bin``
     - The bin of the largest word in the range, the lowest bin on ties
   * - ``line_strength``
     - floor(256 · peak · n / sum), with n = last - first + 1 and sum the sum of the n words. This is the
       peak over the mean of the searched bins with 8 fraction bits. It is 0 when the sum is 0

The sum needs 39 bits and peak · n 39 bits. The product is formed by eight shift-and-add steps, most
significant bit of n first, and the division takes 16 steps of the shared divider (see Spectral
estimator, Divider). The quotient is at most 256 · n, so 16 steps are enough.

For the specification's own example (QPSK, Rs = 32 bins, α = 0.35, B about 43), a synthetic envelope
spectrum with a DC term, a decaying floor and lines at ±32 gives ``rate_bin`` 32, with 42 bins searched.

Cycles
------

A run takes n + 30 cycles, 158 at most (n = 128, guard 0), and 2 cycles when the range is empty. This
is from the unit testbench run by ``tests/unit/run_post.sh``.

Clocking and reset
------------------

The unit has its own clock gate, enabled by ``start`` or a run in progress. The read enable and address
sit on the free-running clock with a synchronous reset, so a core reset closes the read port on the next
edge. The results reset to zero.

Verification
------------

The unit testbench (``tb/unit/line_search_tb.sv``) compares both results with the model on 30 cases:
synthetic lines at rates 5 to 120 with B between 6 and 160, measured envelope spectra of QPSK, 8PSK and
16APSK with B taken from the spectral model, an empty range, guards of 0, 127, 128 and 255, a flat and an
all-zero spectrum, saturated words, ties, and random words and bandwidths. It also resets the core during
the scan.

Known weakness
--------------

The largest-bin rule finds the line on the synthetic spectra, but it misses on most measured envelope
spectra of pulse-shaped PSK. There, the continuous part of the fourth-power envelope rises above the line,
mostly near Rs/2. ``tests/unit/line_rate_check.py`` keeps these cases as listed misses and fails on any
change in them. The spectra come from the model signals with a Hann window and a 256-point FFT in floating
point, so they stand in for the FFT unit's output rather than reproduce it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Signal
     - B
     - Found
     - Result
   * - QPSK, Rs 32, α 0.35, 25 dB
     - 39
     - 16
     - miss
   * - QPSK, Rs 32, α 0.35, offset 17 bins, 25 dB
     - 39
     - 16
     - miss
   * - 8PSK, Rs 16, α 0.25, offset -6 bins, 25 dB
     - 19
     - 8
     - miss
   * - QPSK, Rs 64, α 0.2, 25 dB
     - 70
     - 36
     - miss
   * - 16APSK, Rs 32, α 0.35, offset 3 bins, 25 dB
     - 39
     - 32
     - found
   * - BPSK, Rs 24, α 0.5, 15 dB
     - 173
     - 24
     - found
   * - 8PSK, Rs 48, α 0.35, offset 10 bins, 15 dB
     - 174
     - 33
     - miss
   * - QPSK, Rs 8, α 0.35, 10 dB
     - 230
     - 5
     - miss

At 15 dB and below, noise also widens B far past the band. A detector that compares each bin with its
neighbours two bins away found the line in more of these cases, but not in all, so the unit keeps the
specified rule until the classifier's own training shows which measure the tree needs.
