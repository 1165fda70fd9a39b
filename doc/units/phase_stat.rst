Phase statistics
================

``amc_phase_stat`` (instance ``u_phase_stat``) reduces the phase histogram to three features that tell
PSK orders apart: the normalized magnitudes of its 2nd, 4th and 8th circular harmonics. An M-PSK signal
puts its samples at M equally spaced phases, so harmonic m is near 1 when m is a multiple of M and near 0
otherwise. BPSK gives all three high, QPSK only the 4th and 8th, and 8PSK only the 8th. The reference model
is ``model/phase_stat.py`` (``phase_stat(phase_hist)``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``start``
     - in
     - Pulse. Starts a pass, or restarts one in progress
   * - ``done``
     - out
     - One-cycle pulse when ``harm_2``, ``harm_4`` and ``harm_8`` hold the new results
   * - ``rd_en``, ``rd_addr``, ``rd_data``
     - out, out, in
     - Phase histogram read port, data two cycles after the enable and held until the next read
   * - ``harm_2``, ``harm_4``, ``harm_8``
     - out
     - Results, unsigned with 16 fraction bits in bits 16 to 0. They hold until the next pass replaces
       them

Arithmetic
----------

Each count h[b] is taken as its low 16 bits. A classification bins 32,768 samples, so no count is larger.
With the total T = Σ h[b] and m = 2, 4, 8:

.. code-block:: text

   C_m = Σ h[b] · cos_q((m/2 · b) mod 128)
   S_m = Σ h[b] · cos_q((m/2 · b - 32) mod 128)
   c_m = floor(4 |C_m| / T),   s_m = floor(4 |S_m| / T)
   harm_m = floor(sqrt(c_m² + s_m²)),   or 0 when T = 0

cos_q(a) = round(2\ :sup:`14` cos(2πa/128)) comes from a quarter-wave table of 33 entries (half up) and is at
most 16,384 in magnitude. So \|C_m\| ≤ 2\ :sup:`14` T, c_m and s_m are at most 65,536, and all samples in one
bin give harm_m = 65,536 within the rounding of the table (65,533 to 65,537). The sums are 40 bits, enough
for any 16-bit counts, and the total is 24 bits.

Sequence
--------

The pass reads one bin every six cycles and spends one multiply-accumulate on each of C_2, S_2, C_4, S_4,
C_8 and S_8. The multiplier (17 x 17 bits) has five stages. The first forms eight products of the two
halves of ``operand_a`` (9 and 8 bits) with four slices of ``operand_b`` (5, 4, 4 and 4 bits), the next
two add them into one row per slice and then into two pairs, and the last two give the low 20 bits of the
product with their carry and, a cycle later, the high 14 bits. Both halves leave the multiplier inverted
when the coefficient is negative, and the +1 of the negation enters as the carry of the low half. The
accumulation adds the low and high 20 bits on consecutive cycles. A sum comes round only every six
cycles, so its old halves are taken into registers a cycle before the add and the one-hot write selects
are decoded a stage early.

Each sum is then divided by T in a restoring divider that spends two cycles on each of the 17 quotient
bits. The difference of the trial remainder and T is registered in the first cycle and selected in the
second, while the remainder holds. Before the load, \|sum\| is formed in two 20-bit halves over two
cycles. The six sums rotate through the divider and come back as c and s in the same registers. For
each harmonic the multiplier squares c and s, the two squares are added in two halves, and a
digit-by-digit square root gives the 17 root bits, again two cycles per bit. The rotate, load and select
strobes, which each fan out to a whole register bank, are registered one cycle ahead of their use. The
total T is added in a 16-bit low part and an 8-bit high part on consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Phase
     - Cycles
   * - Pass over 256 bins and pipeline drain
     - 1,545
   * - Six divisions of 38 cycles
     - 228
   * - Three squares of 9 cycles and roots of 35 cycles
     - 132
   * - ``done``
     - 1
   * - From ``start`` to ``done``, as measured by ``tests/unit/run_stats.sh``
     - 1,906

Every stage holds at most one carry chain of about 20 bits or one 9 x 5 product. In scratch run
``timing_stats/phase_v3`` (yosys with the flow's ABC speed script, slow corner, 1.1235 late derate,
ideal wires, ``repair_design``) the worst register-to-register arrival is 4.57 ns, at ``part_low_0``,
against 8.25 ns for the previous design at the sum registers. The partial products remain above the 4.0 ns
aimed at for the unit alone, so they are the first candidates if the placed run still misses.

The pass runs alongside the ring fitter, which takes longer, so it adds nothing to the classification
time. The unit runs on a gated clock while a pass is in progress. The state, the read enable and the
pipeline valid flags take a synchronous reset, so a core reset ends a pass with no ``done``.

Results
-------

``tests/unit/run_stats.sh`` runs ``tb/unit/phase_tb.sv`` on histograms from
``tests/unit/phase_vectors.py``, loaded into a macro behind ``amc_sram_2p``. The PSK cases send 32,768
symbols at 20 dB SNR through ``model/cordic.py`` and ``model/hist.py``. The offset cases turn the carrier by
512 units of 2π/65536 a sample, and the ramp cases set ``PHASE_STEP`` to remove it. Every result matched
the model, and a start in the middle of a pass restarts it cleanly:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Histogram
     - ``harm_2``
     - ``harm_4``
     - ``harm_8``
   * - BPSK
     - 64,877
     - 62,943
     - 55,765
   * - QPSK
     - 138
     - 62,929
     - 55,719
   * - 8PSK
     - 494
     - 599
     - 55,675
   * - QPSK with offset
     - 82
     - 107
     - 96
   * - 8PSK with offset
     - 109
     - 482
     - 179
   * - QPSK with offset and ramp
     - 345
     - 62,940
     - 55,770
   * - 8PSK with offset and ramp
     - 424
     - 157
     - 55,594
   * - All in bin 77
     - 65,536
     - 65,537
     - 65,535
   * - Flat, and empty
     - 0
     - 0
     - 0

An uncorrected offset flattens the histogram and all three harmonics fall to noise, while the ramp brings
them back. The bench also covers a random histogram and one of full 32-bit words (low 16 bits taken), and
ends with a core reset in mid-pass, after which no read or ``done`` may follow.
