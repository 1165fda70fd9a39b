Accumulator
===========

``amc_accum`` (instance ``u_accum``) builds the two averaged spectra of a classification. Every FFT output
adds its power, \|X\|² shifted right by 6, into its bin of the spectrum of the frame's kind: the power
spectrum ``u_spec_power`` for power frames and the envelope spectrum ``u_spec_env`` for envelope frames.
Both are two-port 256 x 32 macros behind ``amc_sram_2p``, written on port A and read on port B. The first
frame of each kind after ``col_begin`` writes its words without reading, so the spectra need no clear. The
reference model is ``model/accum.py`` (``accumulate(frames)``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``col_begin``
     - in
     - Pulse at the start of a collection. Clears the frame counts, ``frames_done`` and ``saturated``
   * - ``fft_valid``, ``fft_re[15:0]``, ``fft_im[15:0]``
     - in
     - One FFT output, two's complement, at most one per cycle, with any gaps
   * - ``fft_bin``, ``fft_kind``, ``fft_first``
     - in
     - Natural bin number, frame kind, first output of a frame (checked by an assertion only)
   * - ``frames_done``
     - out
     - Level. High once ``FRAMES_PER_KIND`` (64) frames of each kind have been written
   * - ``saturated``
     - out
     - Sticky from ``col_begin``. A word was clipped at 2\ :sup:`32`-1
   * - ``pw_rd_en``, ``pw_rd_addr``, ``pw_rd_data``
     - in, in, out
     - Power spectrum read port for the spectral estimator. Data is in ``pw_rd_data`` two cycles after
       the enable and holds until the next read
   * - ``ev_rd_en``, ``ev_rd_addr``, ``ev_rd_data``
     - in, in, out
     - The same for the envelope spectrum and the line search
   * - ``win_sel``, ``win_rd_en[1:0]``, ``win_rd_addr``
     - in
     - Memory window. While ``win_sel`` is 1 it owns both B ports (bit 0 power, bit 1 envelope)

Operation
---------

The unit counts the outputs it takes for each kind since ``col_begin``. An output is taken while its
kind has fewer than 64 x ``FFT_POINTS`` outputs, so a frame past the 64th is dropped. While the count of
its kind is below ``FFT_POINTS``, the output belongs to the first frame and is written without a read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 1
     - Input registers (the FFT output arrives from the far end of the main band)
   * - 2
     - Nibble products. With x split into nibbles n\ :sub:`0` to n\ :sub:`3` (n\ :sub:`3` signed), the
       ten products n\ :sub:`i`\ ·n\ :sub:`j` with i ≤ j are registered for re and for im
   * - 3
     - Byte products l², h² and h·l, where x = 256·h + l with h signed. Each is a sum of at most three
       nibble products. Read of the bin on port B, unless the frame is the first
   * - 4
     - x² = 65536·h² + 512·h·l + l² for re and im
   * - 5
     - p = (re² + im²) >> 6. The word read in stage 3 is in the read register
   * - 6
     - The read word is registered through an AND-OR with the kind selects decoded in stage 4 (zero for
       the first frame)
   * - 7
     - Low 16 bits of word + p, with the carry registered
   * - 8
     - High 16 bits with the carry
   * - 9
     - A carry out of bit 31 clips the word to 2\ :sup:`32`-1 and sets ``saturated``. Write on port A

Every stage holds at most one 16-bit carry chain or one 4 x 4 product, so that the logic of a stage stays
near 4 ns before placement. Run ``timing_stats/accum_v4`` (yosys with the flow's ABC speed script, slow
corner, 1.1235 late derate, ideal wires, ``repair_design``) gives a worst register-to-register arrival of
3.94 ns, at ``cross_term``, against 7.12 ns for the previous six-stage pipeline with its 16 x 8 partial
products. The read path from the macros into the read register of ``amc_sram_2p`` (6.06 ns, mostly the
macro access time) belongs to the wrapper and is not changed here.

``frames_done`` rises 10 cycles after the last output of the 64th frame of the later kind is taken, in the
cycle after its write, and stays high until the next ``col_begin``.

The read-add-write loop has no forwarding. Within a frame every bin comes once, and a bin comes back to one
spectrum only after a whole frame of the other kind, at least 256 cycles later. An assertion checks that no
bin is read while an update of the same bin and kind is in the pipeline, and the wrapper checks that port A
and port B never meet on one address.

Port B is given to the window while ``win_sel`` is 1, else to ``pw_rd_en`` / ``ev_rd_en``, else to the
accumulation. The sequencer keeps these apart in time: the window is served only while idle and the
spectral units start after ``frames_done``. An assertion fires if a post-processing or window read meets an
update in flight.

Arithmetic
----------

p = (re² + im²) >> 6 is at most 2\ :sup:`31` >> 6 = 2\ :sup:`25`, for re = im = -32768. Over 64 frames a word
reaches at most 2\ :sup:`31`, so with 16-bit FFT words the clip at 2\ :sup:`32`-1 and ``saturated`` cannot be
reached. The saturating adder is kept because the specification asks for it and the FFT word width or the
frame count may change. Note that the unit tests cannot set ``saturated`` for this reason, and the adder's
clip logic is untested.

Reset and clock
---------------

The core reset clears the valid flags and the counters synchronously, because they drive the macro
enables, so the updates in flight are dropped. The pipeline runs on a gated clock, enabled by
``fft_valid``, ``col_begin``, any update in flight, or the reset. The macros and their read registers stay
on ``clk``, since the spectral units and the window read them while the unit is idle.

Verification
------------

``tests/unit/run_stats.sh`` runs ``tb/unit/accum_tb.sv`` on vectors from ``tests/unit/accum_vectors.py``:
three whole collections of 64 frames of each kind in bit-reversed order with random gaps. The second runs
over the words of the first, with small values and one extra power frame that must be dropped, and the
third is full scale in every bin (every word ends at exactly 2\ :sup:`31` with ``saturated`` low). The
spectra are read back through the read ports and the window and compared with ``model/accum.py``, and the
bench checks the timing of ``frames_done``.
