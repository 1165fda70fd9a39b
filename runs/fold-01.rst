fold-01: the -3 dB width near half the sample rate, and the fold threshold
===========================================================================

Release 1.2 reports a symbol rate as its alias unless the spectral estimator's -3 dB width is above
128 bins, and the five misses of ``line_rate_check.py --high`` (all at Rs = 136) have widths of 125 to
128. This run measures the width and the reported rate over a grid wide enough to show both edges of
the overlap and picks the fold ECO's threshold. It ran ``python3 eco/fold_grid.py`` (bit-exact window,
FFT, accumulator, spectral and line search models of release 1.2, with the script as committed with
the fold ECO's patch) with 3 worker processes, in 519 s.

The grid is 4 kinds (QPSK, 8PSK, BPSK, 16APSK) by 26 rates (112 to 176 bins, every bin from 124 to 136)
by 4 roll-offs (0.2, 0.25, 0.35, 0.5, where Rs(1 + α) < 256) by offsets of 0, 6 and -17 bins by SNRs of
25, 15 and 10 dB and none, 4,896 cases. A case is right when the reported rate is within one bin of Rs.

.. code-block:: text

       Rs  cases  line found  width min  width max  right at 128  right at 127
      126    192         140        116        127           140           140
      127    192          88        114        129            87            87
      128    192          87        117        127            87            87
      129    192          92        118        130             1             1
      130    192         135        119        128             0             0
      131    192         127        109        132             7            23
      134    192         138        122        134             4            14
      136    192         140        125        135            72            95
      140    192         135        121        136            92            94

     right only unfolded: width 98 to 129, 127 at most where release 1.2 gets it right (qpsk   Rs 126 alpha 0.25 offset    0 15 dB)
     right only folded:   width 109 to 177 (8psk   Rs 131 alpha 0.50 offset    6 10 dB)

        T  right  lost  gained
      120   2814   155     746
      124   2502    48     327
      126   2348    47     172
      127   2297     0      74
      128   2223     0       0

Finding
-------

The two width ranges overlap by 19 bins, so no threshold separates them. The ECO may not lose a case
that release 1.2 reports right, and 127 is the only threshold below 128 that keeps all 2,223 of them. It
gains the 74 cases whose width is exactly 128. A threshold of 126 loses the 47 cases at Rs = 126 with a
width of 127. The margin is zero on the unfolded side.

The 793 cases inside the overlap stay missed (Rs 129 to 144 with widths of 109 to 127, and one at Rs =
127 with a width of 129 that folds). Four of them are cases of ``--high`` (Rs = 136, α = 0.5, widths 125
and 126), which the patched check lists with their widths. The directed case ``qpsk_r136_a50`` has
widths of 121 and 127 from its two starts and stays a listed rate miss; ``8psk_r136`` (widths 128 and
129) is the top-level case that the threshold fixes. The specification's line search fold section gives
the derivation and a longer table.
