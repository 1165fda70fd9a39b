Window and envelope
===================

``amc_window`` (instance ``u_window``) prepares each tagged sample for the FFT. In a power frame it
multiplies I and Q by the Hann coefficient of the sample's index. In an envelope frame it forms the
fourth-power envelope e = (I² + Q²)², shifts it right by ``ENV_SHIFT``, saturates it to 2047 and windows
that as the real part, with the imaginary part 0. Both kinds take the same 12 cycles, so frames leave in
the order they came. Only samples with ``smp_valid`` and ``smp_tag`` leave. The reference model is
``model/window.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - Sample from the ingress registers, two's complement
   * - ``smp_index[FFT_BITS-1:0]``, ``smp_kind``, ``smp_tag``
     - in
     - Index in the frame, frame kind (power 0, envelope 1), and whether the sample is collected
   * - ``env_shift[5:0]``
     - in
     - ``ENV_SHIFT`` from the start snapshot, held during a collection
   * - ``win_valid``, ``win_re[11:0]``, ``win_im[11:0]``
     - out
     - Windowed sample, 12 cycles after it was taken
   * - ``win_first``, ``win_kind``
     - out
     - The sample had index 0, and its frame kind
   * - ``env_saturated``
     - out
     - With ``win_valid``, the envelope of this sample was saturated (envelope frames only)
   * - ``scan_en``
     - in
     - To the unit's clock gate

Arithmetic
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Definition
   * - Window coefficient
     - w[n] = floor((32767 - C[n · 256/``FFT_POINTS``])/16), with C the FFT's folded cosine table (FFT unit
       page). This is a Hann window at 12 bits, from w[0] = 0 to w[``FFT_POINTS``/2] = 4095, where 4096
       stands for one
   * - Power frame
     - re = floor((I · w + 2048)/4096), im = floor((Q · w + 2048)/4096), that is round half up
   * - Envelope
     - p = I² + Q² (24 bits), e = p² (47 bits), v = floor(e/2\ :sup:`ENV_SHIFT`). When v > 2047 the value
       is 2047 and ``env_saturated`` is set, otherwise v
   * - Envelope frame
     - re = floor((value · w + 2048)/4096), im = 0

The results stay within -2047 to 2047, so the FFT input never sees -2048. Note that at the reset value
of ``ENV_SHIFT`` (32) a full-scale constant-envelope signal saturates in every sample, because p² is then
about 2\ :sup:`44`. For a tone at -20 dBFS (amplitude 205) the envelope shifted by 32 is 0. A shift near
21 brings it to the top of the 12-bit range, so the shift must follow the input level. Some examples:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Signal
     - ``ENV_SHIFT``
     - Envelope before the window
   * - Full-scale tone (amplitude 2047)
     - 32
     - 2047, saturated
   * - Full-scale tone
     - 37
     - 128
   * - -20 dBFS tone (amplitude 205)
     - 32
     - 0
   * - -20 dBFS tone
     - 21
     - 845
   * - I = Q = -2048
     - 35
     - 2047, saturated (e = 2\ :sup:`46`)

Pipeline
--------

Squares and products are built as carry-save trees of partial-product rows (``amc_fft_csa``), and each
tree's two rows are added by a carry-propagate adder cut into 12- or 16-bit slices, one slice a cycle
(``amc_fft_adder``). No stage holds a carry chain longer than 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - \|I\| and \|Q\|, 12 bits unsigned
   * - 1
     - Carry-save tree of the 24 rows of \|I\|² and \|Q\|²
   * - 2, 3
     - p, in two slices of 12 bits
   * - 4
     - Carry-save tree of the 24 rows of p², 47 bits
   * - 5 to 7
     - e, in slices of 16, 16 and 15 bits
   * - 8
     - Shift and saturate, and the window coefficient from the index
   * - 9
     - The two window products as carry-save trees of 12 rows and the rounding constant, on I and Q in a
       power frame or on the envelope and 0 in an envelope frame
   * - 10, 11
     - Final add in two slices of 12 bits, whose upper 12 bits are the result

I, Q, the index and the kind travel beside the envelope, so both kinds leave after the same 12 cycles.
``env_shift`` is read in cycle 8, so a change reaches samples already in flight. It is configuration and
holds still during a collection.

Clocking and reset
------------------

The data registers run on one clock gate that is on while a tagged sample is taken or any is in flight.
The 12 valid flags take the core reset, which drops every sample in flight. The data registers take none.

Verification
------------

``tests/unit/run_fft.sh`` also builds ``tb/unit/window_tb.sv`` at 256 and 128 points and compares every
output (value, saturation flag, ``win_first``, ``win_kind``) with vectors that
``tests/unit/window_vectors.py`` writes from the model. The frames cover a full-scale tone in power and
envelope frames at shifts 32 and 37, a -20 dBFS tone at shifts 32 and 21, small random samples at shift
0, corner samples (2047 and -2048) at shifts 63 and 35, a power frame of corner samples, and random
samples in both kinds. The ``stream`` run sends one sample a cycle. The two ``gaps`` runs (seeds 1 and 2)
mix idle cycles and untagged valid samples with random data in between, none of which may leave. All six
runs pass, with 440 saturated samples checked in each at 256 points, and the measured latency is 12
cycles. The script was seen to fail on a copy of the vectors with one saturation flag changed.

The testbench changes ``env_shift`` only while the pipeline is empty and does not reset the unit in
mid-traffic.
