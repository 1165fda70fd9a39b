Ring fitter
===========

``amc_ring_fit`` (instance ``u_ring_fit``) fits up to four APSK ring radii to the amplitude histogram
and reports the radii, the ratios of the outer rings to the innermost and the spread of the amplitudes
about their nearest ring. It is a short k-means on one dimension: we start with evenly spread radii, then
each iteration gives every bin to its nearest radius and moves each radius to the mean of its bins. It
always stops after the configured number of iterations, whether the radii have settled or not, so a
noise-only histogram ends on time. The reference model is ``model/ring_fit.py``.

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
     - One-cycle pulse that begins a fit
   * - ``done``
     - out
     - Level. Low from the cycle after ``start`` until the results are valid, then high until the next
       ``start``
   * - ``iterations[3:0]``
     - in
     - ``FIT_CONFIG`` iterations, read at ``start``. 0 counts as 1 and values above 8 as 8
   * - ``rings[2:0]``
     - in
     - ``FIT_CONFIG`` rings R, read at ``start``. 0 counts as 1 and values above 4 as 4
   * - ``rd_en``, ``rd_addr[7:0]``, ``rd_data[31:0]``
     - out, out, in
     - Read of the amplitude histogram, data two cycles after the address
   * - ``radii``
     - out
     - Integer part of each radius, ring 0 in bits 7 to 0 up to ring 3 in bits 31 to 24, 0 for unused rings
   * - ``ratio_1`` to ``ratio_3``
     - out
     - Ring j over ring 0, 8 fraction bits, 0 for an unused ring or when ring 0 is 0
   * - ``spread``
     - out
     - Mean distance to the nearest ring in bins, 8 fraction bits

Fixed point
-----------

Radii are kept as 12-bit numbers in sixteenths of a bin, so bin b sits at 16 b. Each histogram word is
taken as a 16-bit count (its low half), because a classification bins 32,768 samples and no bin can
exceed that. Ring weights are 16 bits and the moment and distance sums 28 bits. These hold the exact sums
for any histogram with a total of at most 65,535. Past that they wrap, and the model wraps the same way.

Arithmetic
----------

Start
   low and high are the lowest and highest bins with a non-zero count, both 0 for an empty histogram.
   The half step is h = floor(16 (high - low + 1) / (2 R)), and ring j starts at 16 low + (2 j + 1) h, the
   centre of the j-th of R equal slices.

Assign
   Bin b goes to the first ring j below R - 1 with 32 b <= r(j) + r(j+1), and to ring R - 1 otherwise.
   The bounds are the midpoints, and a bin on a midpoint goes to the inner ring.

Move
   For each ring with a non-zero weight W (sum of counts) and moment M (sum of count · b),
   r = floor(16 M / W). A ring with no counts keeps its radius. Only the low 24 bits of M enter the
   division, which is exact within the 65,535 total.

Results
   After the last iteration a final pass gives every bin to its nearest ring again and sums
   E = Σ c · \|16 b - r\| and N = Σ c. ``spread`` is floor(16 E / N), or 0 when N is 0. ``ratio_j`` is
   floor(256 r(j) / r(0)), and ``radii`` holds r >> 4 for each used ring.

Every division runs on the unit's own divider (see Spectral estimator, Divider) with a 16-bit divisor.
The radius update takes 12 steps, the spread 16 and the ratios 20. The ratios are divided while the final
pass runs.

The histogram word, the nearest ring and its radius are registered before the distance is formed. The
distance is taken as one of the two differences 16 b - r and r - 16 b, both formed at once, so the
absolute value needs no negation. The counts times the bin or the distance are then formed in four 16 x 3
partial products, summed into two 16 x 6 products in the next stage, and the whole product is formed
and accumulated in halves split at bit 14 (bit 8 for the weight), the high halves one cycle behind the
low ones with a registered carry. A pass ends one cycle after the last high half so that the flag
telling whether each ring's weight is nonzero, which starts the update division, is already registered.
No stage holds a carry chain of more than about 19 bits outside the divider.

For example, 32,768 samples on two rings of radius 60 and 171 bins with Gaussian noise of 3 bins in I and
Q, two rings and eight iterations, give radii 59 and 170, ``ratio_1`` 732 (2.86) and ``spread`` 612
(2.39 bins).

Cycles
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Iterations, rings
     - 8, 4
     - 8, 2
     - 8, 1
   * - Cycles from ``start`` to ``done``
     - 3,138
     - 2,914
     - 2,802

A pass over the histogram takes 266 cycles and each ring's update about 15 more. Fewer iterations scale
the count down by that much (871 cycles for one iteration of four rings). These counts are from the unit
testbench run by ``tests/unit/run_post.sh``.

Clocking and reset
------------------

The unit has its own clock gate, enabled by ``start`` or a fit in progress. The read enable and address
sit on the free-running clock with a synchronous reset, so a core reset closes the read port on the next
edge. The results reset to zero.

Verification
------------

The unit testbench (``tb/unit/ring_fit_tb.sv``) compares all five results with the model on 37
histograms: one to four rings at several noise levels and iteration counts, measured 16APSK at 20 and 12
dB, two noise-only histograms, an empty histogram, a tone in one bin, counts in bins 0 and 255 only, the
configuration clamps (0 and 15 iterations, 0, 5 and 7 rings), twelve random ring sets, random counts, and
random 32-bit words. It
also resets the core in the middle of an iteration.
