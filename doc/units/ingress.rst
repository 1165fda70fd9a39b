Ingress
=======

``amc_ingress`` (instance ``u_ingress``) takes the west samples into registers at the pins, passes them east
three cycles later, and lays the analysis frame grid over the valid samples. It also opens and closes each
collection, so every unit downstream sees whole frames that are already tagged with their kind.

Every west input goes into a register at the pin. From there the east path has two more registers (the
middle one is placed near x = 975 um), so ``out_i``, ``out_q``, ``out_sync`` and ``out_valid`` are the inputs
of exactly three cycles before. Only the valid and the frame marker take the core reset. The data and sync
registers have none, so samples keep moving east while the core is in reset, and ``out_valid`` is low
through the reset and the three cycles after it because the three valid registers were all cleared.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_sync``
     - in
     - West samples, taken into registers at the pins
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_sync``, ``out_frame``
     - out
     - East samples, driven from registers. ``out_frame`` marks the sample that the grid counted as index 0
   * - ``col_arm``
     - in
     - Level from the sequencer. The next frame start opens a collection
   * - ``col_busy``
     - out
     - High from the first tagged sample to the last, aligned with ``smp_*``
   * - ``col_done``
     - out
     - Pulse with the last tagged sample
   * - ``sync_off_grid``
     - out
     - Pulse when an ``in_sync`` falls off the grid during a collection
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - out
     - Registered sample stream, two cycles after the west pins. Data holds between valid samples
   * - ``smp_index``, ``smp_kind``, ``smp_tag``
     - out
     - With ``smp_valid``, the index in the frame, the frame kind (``KIND_POWER`` first) and whether the
       sample belongs to a collection

Frame grid
----------

The grid counts valid samples from 0 to ``FFT_POINTS`` - 1 and wraps. While no collection runs, a sample
with ``in_valid`` and ``in_sync`` restarts it, and that sample gets index 0. During a collection the grid runs
free and an ``in_sync`` on a sample whose index is not 0 only pulses ``sync_off_grid``. Gaps in
``in_valid`` stop the count and never shorten a frame.

A collection starts at the first sample with index 0 seen while ``col_arm`` is high. It covers
2 x ``FRAMES_PER_KIND`` = 128 frames, power and envelope in turn with power first, so it holds
128 x 256 = 32,768 tagged samples. With a sample in every cycle, ``col_busy`` is high for exactly 32,768
cycles. The frame counter wraps to 0 on the last tagged sample, ready for the next collection.

For example, if ``col_arm`` rises while the grid is at index 100 and samples arrive in every cycle, the
collection opens 156 cycles later on the next index 0, and ``col_done`` comes 32,767 cycles after that.

.. list-table:: Latency
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Cycles after the west pins
   * - ``smp_*``, ``col_busy``, ``col_done``, ``sync_off_grid``
     - 2
   * - ``out_*``
     - 3

Verification
------------

``tests/unit/run_ctrl.sh`` runs ``tb/unit/ingress_tb.sv``, which drives random samples and checks every
output in every cycle against a model of the grid written in the bench. It covers the grid restart on
``in_sync`` with 70% valid, a collection with gaps and ``in_sync`` off the grid, a collection at full rate
(exactly 32,768 cycles from the first tagged sample to the last), a core reset of 54 cycles in mid-collection
and 20 more at random places, with the east data and ``out_valid`` checked through each of them.
