CORDIC
======

``amc_cordic`` (instance ``u_cordic``) turns each tagged sample into an amplitude bin and a phase bin for
the histograms. It is a vectoring CORDIC with one iteration per pipeline stage. The phase is taken after
subtracting a ramp of ``PHASE_STEP`` per sample, so that a known carrier offset can be removed before
binning. With ``PHASE_DELAY`` set, the unit also subtracts the phase bin of an earlier sample, so that an
offset that nobody knows only rotates the histogram. The reference model is ``model/cordic.py``
(``cordic(i, q)`` for one sample and ``cordic_bins(i, q, amp_scale, phase_step, phase_delay)`` for a
collection).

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
     - A tagged sample, two's complement
   * - ``amp_scale[11:0]``
     - in
     - ``AMP_SCALE``, unsigned with 10 fraction bits
   * - ``phase_step[15:0]``
     - in
     - ``PHASE_STEP``, in units of 2π/65536
   * - ``phase_delay[5:0]``
     - in
     - ``PHASE_DELAY``, in tagged samples, 0 for off
   * - ``col_begin``
     - in
     - Pulse at the start of a collection, sets the ramp to 0 and empties the delay line
   * - ``bin_valid``, ``amp_bin[7:0]``, ``phase_bin[7:0]``
     - out
     - The bins of one sample, exactly 18 cycles after its ``smp_valid``

Arithmetic
----------

Samples with I < 0 are first turned by π: (x, y) = (-I, -Q) and z = 0x8000, else (x, y) = (I, Q) and
z = 0. Both are scaled by 16 (4 fraction bits) into 18-bit signed registers. Iteration k = 0 to 11 then
does, with arithmetic right shifts (floor)::

   y >= 0:  x += y >> k,  y -= x >> k,  z += atan[k]
   y <  0:  x -= y >> k,  y += x >> k,  z -= atan[k]

where atan[k] = round(atan(2\ :sup:`-k`) · 32768/π) = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, and z wraps modulo 2\ :sup:`16`. The largest \|x\| or \|y\| over every 12-bit input is 76,311, so 18
bits hold them. The final x is the magnitude m, with 4 fraction bits and the CORDIC gain of about 1.6468,
which is not compensated (``AMP_SCALE`` takes it up). z is the angle in units of 2π/65536, within a few
units of the true angle.

.. code-block:: text

   amp_bin   = min(255, (m · AMP_SCALE) >> 18)
   phase_bin = ((z - ramp) mod 65536) >> 8,   ramp of sample n = n · PHASE_STEP mod 65536

The ramp counts the samples that leave the iterations since ``col_begin``, so the first sample of a
collection takes ramp 0. ``col_begin`` must come while no sample is in the pipeline, which the sequencer
guarantees because it pulses ``col_begin`` before the collection's first frame.

Phase delay
-----------

With ``PHASE_DELAY`` = D from 1 to 63, the phase bin p(n) of the n-th tagged sample of the collection,
taken after the ramp as above, is replaced by a difference:

.. code-block:: text

   phase_bin(n) = (p(n) - p(n - D)) mod 256   for n >= D
   phase_bin(n) = p(n)                         for n < D

D = 0 leaves p(n) as it is. The delay counts tagged samples, so gaps in ``smp_valid`` do not change it,
and ``col_begin`` empties the line, so the first D samples of every collection keep their own phase.

A carrier offset of f cycles per sample adds 2πfn to the phase of sample n, and the difference takes
away all of it but a constant 2πfD. The harmonics of the histogram see only their phase move, and their
magnitudes stay as they are. Software sets D to the samples per symbol, FFT_POINTS / Rs with Rs in
bins, or the nearest whole number. The difference then spans one symbol, and for M-PSK it falls on
multiples of 2π/M again. We subtract 8-bit bins rather than 16-bit angles. That adds up to one bin
(1.4 degrees) of error, which costs the 8th harmonic less than 1%. Rates below 4 bins need more than 63
samples and cannot use the delay.

For 8PSK at Rs = 32 bins and an offset of 0.3125 bin (case ``8psk_drift``), ``HARM_8`` is 246 without
the delay and 12,204 with D = 8, against 16,534 with no offset. The delay also changes what the harmonics
of other formats look like, since it counts phase steps instead of phases. 16APSK at Rs = 32, α = 0.5
with the same offset gives ``HARM_4`` 602 and ``HARM_8`` 389 with D = 8, so the main tree still takes
it for 16APSK, but a tree meant for use with the delay should be trained with it.

With the default ``AMP_SCALE`` of 0x400 the bins are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Constant envelope \|x\|
     - m
     - ``amp_bin``
     - ``amp_bin`` at 0xFFF
   * - 2047 (full scale)
     - 53,936
     - 210
     - 255
   * - 1024 (-6 dBFS)
     - 26,983
     - 105
     - 255
   * - 205 (-20 dBFS)
     - 5,406
     - 21
     - 84
   * - 65 (-30 dBFS)
     - 1,717
     - 6
     - 26

A -20 dBFS signal therefore spans about 21 bins at the default scale, enough to tell rings apart, and
``AMP_SCALE`` = 0xFFF moves it to 84. A zero sample gives amplitude bin 0 and phase bin 71 (z = 18,177).
I = -2048, Q = 0 gives z = 32,765, three units short of π.

Pipeline
--------

The pre-rotation takes one stage and the 12 iterations one stage each. The scaling then takes five
stages. The first forms six products of the two 9-bit halves of the magnitude with the three nibbles of
``AMP_SCALE``, the second adds them into one row per nibble, the third and fourth add the rows, and the
last saturates. The ramp is subtracted in the first of these stages and the phase is delayed alongside.
``AMP_SCALE`` is registered inside the unit before it reaches the products, because it comes from the
configuration register at the far side of the core. It is taken on every enabled clock, including the
one that takes a sample in, so a value written while the unit is idle applies to the next sample. The
latency is 18 cycles for every sample.

In scratch run ``timing_stats/cordic_v2`` (yosys with the flow's ABC speed script, slow corner, 1.1235 late
derate, ideal wires, ``repair_design``) the worst register-to-register arrival is 4.68 ns, in an
iteration (``y``), and the scaling products reach 4.38 ns, against 5.47 ns for the previous two-stage
product. The iterations are unchanged. Each one is an 18-bit add whose direction comes from the sign of
``y``, and the sign also drives the shifted operand, so the iterations stay above the 4.0 ns aimed at
for the unit alone.

The angle registers hold only the bits that a sample can change. z starts at 0 or 0x8000, and after
iteration k it is that start plus the sum of atan[0] to atan[k], less twice the sum of the ones that were
subtracted. Its low bits, up to one above the lowest set bit among those arctangents, are therefore the
same for every sample. The RTL writes them as constants (``angle_fixed`` and ``angle_base``), and the
flops of each iteration (``g_iteration[k].angle``) start above them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Angle
     - Constant bits
     - Value
   * - After the turn into the right half plane
     - 14:0
     - 0 (the flop ``half`` gives bit 15)
   * - After iteration 0
     - 13:0
     - 0x2000
   * - After iteration 1
     - 2:0
     - 0b100
   * - After iterations 2, 4, 5, 7 and 11
     - 0
     - 1
   * - After iterations 3, 6, 8, 9 and 10
     - 0
     - 0

Synthesis removes a flop that can only hold a constant, and the sign-off comparison of the netlist
with the RTL starts an RTL register without a partner from any value. As flops, the bits of value 1
made every later angle and phase register differ from the netlist (run ``signoff-03``).

The phase delay sits beside the ramp stage and takes no extra cycle. The bin of each tagged sample leaves
the ramp stage into a line of 63 8-bit registers, which shifts only on tagged samples behind its own clock
gate (closed while ``PHASE_DELAY`` is 0). A new bin enters at stage 63 - D and every bin leaves from the
last stage, so the 63-way choice is a 2-way select at each stage, decoded from the registered
``PHASE_DELAY``, rather than a wide multiplexer on the output. In the next stage the bin D samples back,
or 0 while the line holds fewer than D samples of the collection, is registered, and the stage after it
subtracts it from the top byte of the phase. A 6-bit count of the tagged samples since ``col_begin``,
saturating at 63, tells when the line is full.

In scratch run ``cordic_v3`` (yosys and ABC mapping of the unit alone, OpenROAD ``repair_design`` after a
global placement, slow corner, 1.1235 late derate, 7.30 ns clock) the new paths arrive at 2.86 ns
through the select decode into the line, 2.32 ns through the subtraction and 2.00 ns through the count,
all well inside the 4.0 ns aimed at. The same run maps the unit to 6,485 cells and 123,851 µm² without
tie cells, against 5,313 cells and 87,665 µm² before the delay. The 524 new registers and 499 selects
make almost all of the difference. These are unit-alone estimates, not placed figures.

Valid flags and the delay count take the asynchronous core reset, so a reset drops the samples in flight
and empties the delay line. Data registers, the delay line included, have no reset. The unit runs on a
gated clock enabled by ``smp_valid``, ``col_begin`` or any sample in flight.

Verification
------------

``tests/unit/run_stats.sh`` runs ``tb/unit/cordic_tb.sv`` on vectors from ``tests/unit/cordic_vectors.py``:
every pair of 0, ±1, 2047, -2047, -2048 and ±1024 at scales 0x400, 0xFFF and 0, random samples at random
scales and steps, full-scale and -20 dBFS tones, a tone with a carrier offset and the ramp that removes it,
and a step of 0x7FFF. Five more collections set ``PHASE_DELAY``: 1 and 63 on random samples, 8 with a
random ramp, 40 on a collection of only 30 samples, and 17 on a tone with an offset, where the difference
settles on one bin. The bench feeds them with random gaps, pulses ``col_begin`` before each collection,
checks every bin and the 18-cycle latency against ``model/cordic.py``, and ends with a core reset in
mid-stream after which no bin may appear. On a copy of the RTL whose line enters one stage early (a delay
of D + 1), the bench fails from the first collection with a delay.
