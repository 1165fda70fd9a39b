place-04: ABC against 5.0 ns, fanout trees of the smallest buffer
=================================================================

ABC was given 5.0 ns in place of the period, to make it restructure the increments of place-03. It did
not: the histogram count is still a ripple chain, and setup repair ended at::

   final |  20 |  307 |  288 |  0 |  75 | +0.2% |  -4.003 |  -171.0 |  -228.4 |  415 | u_hist.u_phase_update.wr_data\[31\]$_DFF_P_/D

ABC's own delay model puts a chain of 62 unloaded gates inside 5.0 ns, so a tighter target changes
nothing on it, and cell area moved by 0.1%. The slower paths of the arithmetic units (``u_fft``
twiddles, ``u_accum``, ``u_phase_stat``, ``u_window``) now missed by about 1 ns, and each of them starts
with a tree of fanout buffers::

     1    0.031    0.211    0.464    0.464 ^ u_fft.g_stage[3].g_twiddle.u_twiddle.a_re[15]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     7    0.070    0.450    0.518    0.982 ^ fanout3575/X (sg13g2_buf_1)
     6    0.048    0.312    0.498    1.480 ^ fanout3574/X (sg13g2_buf_1)
     8    0.041    0.269    0.418    1.898 ^ fanout3572/X (sg13g2_buf_1)

The kit's fanout limit of 8 makes such trees unavoidable on multiplier operands, but every buffer in
them is the smallest one. The platform sets ``MATCH_CELL_FOOTPRINT`` = 1, which lets the repairs resize
a cell only within its footprint, so a ``buf_1`` never becomes a ``buf_4``. The platform sets it after
the design's configuration, so it can only be overridden on make's command line.

The region check on this run passed, with the main band at 58.3%, close to the 60% ceiling before the
clock tree.

Fixes for place-05: the flow passes ``MATCH_CELL_FOOTPRINT=0`` to every stage, and ABC maps against the
period again. A second run (``t8``) tried ABC's speed script on the same settings.

.. image:: place-04.png
   :width: 480
