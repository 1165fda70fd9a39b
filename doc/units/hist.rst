Histograms
==========

``amc_hist`` (instance ``u_hist``) counts the amplitude and phase bins of every tagged sample in two
histograms of 256 32-bit counts, ``u_hist_amp`` and ``u_hist_phase``. Both are two-port 256 x 32 macros
behind ``amc_sram_2p``. Port A takes the increments and the clear, and port B the update reads, the
post-processing reads and the memory window. Each histogram has its own read-increment-write pipeline
(``amc_hist_update``), and the two run in step. The reference model is ``model/hist.py``
(``histograms(amp_bins, phase_bins)``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clear``
     - in
     - Pulse. Writes zero to all 256 addresses of both macros and drops any update in flight
   * - ``clear_busy``
     - out
     - High for the 256 cycles after the ``clear`` pulse, one address per cycle
   * - ``bin_valid``, ``amp_bin``, ``phase_bin``
     - in
     - One sample's bins. Bins offered during the ``clear`` pulse or while ``clear_busy`` is high are
       dropped
   * - ``busy``
     - out
     - An update is in flight (stages 1 to 4)
   * - ``am_rd_en``, ``am_rd_addr``, ``am_rd_data``
     - in, in, out
     - Amplitude histogram read port for the ring fitter, data two cycles after the enable
   * - ``ph_rd_en``, ``ph_rd_addr``, ``ph_rd_data``
     - in, in, out
     - Phase histogram read port for the phase statistics
   * - ``win_sel``, ``win_rd_en[1:0]``, ``win_rd_addr``
     - in
     - Memory window. While ``win_sel`` is 1 it owns both B ports (bit 0 amplitude, bit 1 phase)

Update and forwarding
---------------------

A bin enters stage 1 in the cycle after ``bin_valid``, is read in stage 1, gets its word in stage 3, where
it is incremented, and is written in stage 4. A constant tone puts every sample in one bin, so without
care the read of sample n + 3 and the write of sample n would meet on one address in one cycle, which the
macro does not handle.

Each arriving bin is therefore compared with the three updates ahead of it, and the youngest match
decides where its old count comes from:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Match, cycles ahead
     - Macro read
     - Old count taken in stage 3
   * - none
     - yes
     - The read data
   * - 1
     - no
     - The count being written in stage 4
   * - 2
     - no
     - The count written one cycle before
   * - 3
     - no
     - The count written two cycles before

The distance is counted in cycles, with or without valid bins between. A read is issued only when no update
of the same bin is in flight, so a read never meets a write of its address, and every later read sees the
last write. We keep the counts of the last two writes already incremented, so only the write-stage count
and the read data pass through an incrementer ahead of the select. Counts wrap at 2\ :sup:`32`, which a
classification of 32,768 samples cannot reach.

Port B and clear
----------------

Port B is given to the window while ``win_sel`` is 1, else to ``am_rd_en`` / ``ph_rd_en``, else to the
update reads. The sequencer starts the post-processing only after ``busy`` falls and opens the window only
while idle, and an assertion fires if a read meets an update in flight. Note that ``busy`` does not cover
the 15 cycles of the CORDIC pipeline ahead of this unit. The sequencer's wait for the FFT drain is far
longer, so its order is safe.

The clear writes address 0 to 255 on port A in the 256 cycles after its pulse. It takes port A from the
update pipeline and drops the updates in flight, because they would be overwritten anyway.

Reset and clock
---------------

The valid flags, ``clear_busy`` and the clear address drive the macro enables and addresses, so they take a
synchronous reset, and a core reset drops the updates in flight. The pipelines run on a gated clock enabled
by ``bin_valid``, the clear, any update in flight, or the reset. The macros stay on ``clk``.

Verification
------------

``tests/unit/run_stats.sh`` runs ``tb/unit/hist_tb.sv`` on cycle-by-cycle vectors from
``tests/unit/hist_vectors.py``, and reads back all 512 counts after each step through the read ports or
the window:

* a clear, then 3,000 back-to-back samples in one amplitude bin and one phase bin (exact counts)
* 4,000 random bins with random gaps
* equal bins at every distance from 1 to 6 cycles, with idle cycles, other bins or a shared phase bin
  between them
* 6,000 samples over two or three bins with random gaps, which gives every mix of distances
* a clear with updates in flight and bins offered during the clear
* a core reset in mid-traffic, then a clear and a clean run

The bench also checks that ``clear_busy`` lasts 256 cycles. The wrapper's same-address assertion is live
in every run. With the forwarding from three cycles ahead removed, it fires, and with the forwarding from
two cycles ahead removed, the counts are wrong.
