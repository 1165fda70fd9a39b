Ring node and crossings
=======================

The register ring reaches the block through ``amc_ring_node`` (instance ``u_ring_node``, ``ring_clk``
domain), which parses packets, forwards bytes and holds every register of the map. ``amc_core_link``
(instance ``u_core_link``, ``clk`` domain) is its partner in the core. It captures the configuration at a
start, passes window commands to the sequencer and holds the results until the ring has copied them. The
register map and the packet format are in the interface document. This page covers how they are built.

Packet node
-----------

Every byte that the node takes is forwarded on the next ``ring_clk`` edge from the output registers, with
read data put in place of bytes 3 to 6 on a read hit. A byte counter runs from 0 to 7 over each run of valid
bytes and is cleared by every idle cycle. Command, address and data bytes are taken by position. On the
second address byte a read hit copies the whole addressed word into a 32-bit read register, which then
supplies the four data bytes. A write hit takes effect with the seventh byte, and bytes after the seventh are
forwarded but not parsed.

After the node's own reset it takes no byte until it has seen ``ring_in_valid`` low. The valid of the
previous cycle is kept in a register without reset for this, so the last cycle of the reset counts. A packet
whose command byte arrives in the first cycle after the release is therefore taken when the ring was idle
before it, and the tail of a packet cut by the release is neither forwarded nor parsed.

The read decode works on the second address byte straight from the input pins. At 50 ns with a 22 ns input
budget this leaves about 25 ns for a 16-bit compare and a 40-way word select, which is far more than needed.

Crossings
---------

Three four-phase handshakes and three status levels cross between the domains. Each request and acknowledge
is a level from a register with reset, and the other side takes it through ``amc_sync``. No toggle is used,
because the two halves of a toggle that are reset apart show a false event.

.. list-table:: Handshakes
   :header-rows: 1
   :widths: 16 18 18 48

   * - Handshake
     - Request
     - Acknowledge
     - Data registers (no reset)
   * - Start
     - ``start_req`` (ring)
     - ``start_ack`` (core)
     - ``snap_*`` in the ring, loaded when a start is accepted. The core captures them into ``cfg_*`` on
       the request
   * - Window
     - ``win_req`` (ring)
     - ``win_ack`` (core)
     - ``win_req_*`` in the ring, loaded when a command is accepted. ``win_ack_rdata`` and
       ``win_ack_error`` in the core, loaded on ``win_done`` while ``win_ack`` is low
   * - Results
     - ``res_req`` (core)
     - ``res_ack`` (ring)
     - ``res_*`` in the core, loaded on ``seq_done`` and ``res_discard`` loaded while ``res_req`` is low.
       The ring copies them into the result registers on the request

.. list-table:: Status levels
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - From
     - Use on the other side
   * - ``core_rst_n``
     - core
     - ``CORE_IN_RESET``, and the ring drops every handshake while it is low
   * - ``ring_rst_sync_n``
     - ring
     - The core drops every handshake while it is low, and marks a running classification for discard
   * - ``discard_busy``
     - core
     - The core is finishing a classification whose results it will discard. A start is refused and
       ``BUSY`` reads 1 until ``DISCARDED`` is set

Every data register loads only while its own request (or, for the window answer, its acknowledge) is low
and takes no reset. A reset on the sending side therefore clears only the request flop, and the word that
the receiving side is capturing cannot change under it. The receiving side captures on the synchronized
request, so each capture register's enable comes from one synchronizer of the other domain.

Start
~~~~~

A write of ``START`` is accepted when the ring is not busy, the core is out of reset and ``discard_busy`` is
low. The ring then sets ``BUSY``, clears ``DONE``, ``ABORTED``, ``START_REFUSED`` and ``DISCARDED``, and copies
the configuration into the snapshot (``TABLE_LOADED`` from the same write). It raises ``start_req`` once no
window command is busy and the last ``start_ack`` has fallen, so a start never meets a window command in the
core. The core accepts the request when it is not running a classification, captures the snapshot into
``cfg_*``, raises ``start_ack`` and pulses ``seq_start`` on the next cycle.

Window
~~~~~~

A write of ``WIN_CMD`` is accepted when no window command and no classification is busy and the core is out
of reset. The address, memory code, write bit and the 64-bit data word go into the command registers and
``win_req`` rises once the last ``win_ack`` has fallen. The core captures the command, pulses ``win_valid``
and raises ``win_ack`` on ``win_done`` with the answer held. The ring ends the command when it sees the
acknowledge, and writes ``WIN_DATA_HI`` and ``WIN_DATA_LO`` for a read without error.

Results
~~~~~~~

On ``seq_done`` the core loads the results and raises ``res_req`` as soon as the ring is out of reset and the
last ``res_ack`` has fallen. The ring copies all 18 result words in one ``ring_clk`` edge, so a read captures
either the old or the new word, and sets ``DONE``. When ``res_discard`` is set it copies nothing and sets
``DISCARDED`` instead.

Discarded run
~~~~~~~~~~~~~

A ring reset clears ``busy`` in the node, but a core that has already taken the start keeps running. The
node therefore rebuilds the run from ``discard_busy``. While the synchronized level is high and
``DISCARDED`` is still clear, ``BUSY`` reads 1 (``finishing``). This term is
combinational, so the first packet after the release already shows it, at the same time as
``CORE_IN_RESET``. For example, a START written 10 ring cycles before a ring reset reads back as ``BUSY``
with every other bit clear, a second START sets ``START_REFUSED`` and a window command ends at once with
error. When the discarded results arrive ``DISCARDED`` is set and ``BUSY`` falls in the same edge. The core
drops ``discard_busy`` a few core cycles after the acknowledge, so a START is accepted again at most 4 ring
cycles later.

The synchronizers of ``discard_busy`` and ``core_rst_n`` (``u_discard_busy`` and ``u_core_up``) take no ring
reset. They keep sampling while the ring is in reset, so on the first edge after the release the node already
knows whether the core is running a discarded run and whether the core is in reset. The other synchronizers
of the node are cleared by its reset as usual. An earlier version reset these two as well, ``core_up`` to 0
and ``discard_busy_seen`` to 1. For the two ring cycles in which their real levels came through, the node then
took the core for being in reset, and a real core reset in that window cleared ``discard_busy`` before the
node had ever seen the run. That run ended with ``STATUS`` clear and without ``ABORTED``.

A core reset during such a run sets ``ABORTED``, like one during any other classification. The core reset
clears ``discard_busy`` and ``core_rst_n`` together, but their two synchronizers can resolve a ring cycle
apart. We keep a registered copy (``finishing_held``) that is cleared only by the discarded copy or by the
core reset itself, so the core reset finds it set whichever synchronizer resolves first. No other end of
the run exists. The core drops ``discard_busy`` only after the ring has acknowledged the discarded results,
and a second ring reset clears the copy with every other ring register.

The copy is set on the first edge out of the ring's reset at the earliest. A core reset that the node sees
while it is still in reset, which means that ``rst_n`` fell before about the first ``ring_clk`` edge after
``ring_rst_n`` rose, therefore leaves ``STATUS`` clear. A core reset whose pin falls after the ring has left
reset, on the second ``ring_clk`` edge after ``ring_rst_n`` rises, always finds the copy set.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Open at the reset
     - Core reset alone
     - Ring reset alone
   * - Start request
     - The ring drops the request, clears ``BUSY`` and sets ``ABORTED``. The core's ack is cleared
     - The request flop is cleared. A core that had already taken it runs the classification with the whole
       snapshot and discards the results
   * - Classification
     - ``ABORTED`` as above. A start during the reset is refused
     - The core finishes, then raises ``res_req`` with ``res_discard`` set, and the ring sets ``DISCARDED``.
       ``BUSY`` reads 1 from the first packet after the release until then
   * - Window command
     - The ring ends it with done and error. The table write may or may not have happened, but it is whole
     - The core finishes the access and drops the answer
   * - Results copy
     - The ring either copied the results (``DONE``) or sees the core reset first (``ABORTED``, old results
       kept)
     - A request not yet acknowledged is dropped and raised again with ``res_discard`` once the ring is back

While one side sees the other in reset it holds its half of every handshake at idle and raises no request or
acknowledge, so neither side ever waits for the other. The minimum reset of 8 ring cycles covers two
synchronizer stages on each side and the handshake's return to idle with margin. The ring side takes at most
3 ring cycles to see a core reset or its end and the core at most 3 core cycles to see a ring reset, counted from the
edge on which that reset takes effect.

Both domains' resets take effect just after a clock edge, on the second edge after the pin falls. A request
or acknowledge flop that is set on that same edge is cleared again within the reset's own delay, so the
other side can see a pulse of a fraction of a nanosecond. Its synchronizer resolves it either way, and both
outcomes are in the table above, because the data registers were already loaded.

Verification
------------

``tests/unit/run_ctrl.sh`` runs ``tb/unit/ring_tb.sv``, with both halves and a behavioural core that
answers starts and window commands and changes its result lines at random until ``seq_done``. Every output
byte is checked one ring cycle after its input byte. The bench covers the reset value, read and write of
every register, unused addresses, packets for every other node, cut packets and long runs, one idle cycle
between packets, the node's own reset in mid-packet and a release inside a packet, and reads that race the
results copy over 70 offsets (30 copies land inside a read's data bytes, and no word is torn). When the ring
reset pin falls, ``ring_out_valid`` must hold its value until the next edge and be low from the second.
Each of these is swept in 7.9 ns steps, which lands in every core cycle and every ring cycle of the
transfer:

.. list-table:: Sweeps in the ``ring_tb`` run of ``tests/unit/run_ctrl.sh``
   :header-rows: 1
   :widths: 40 60

   * - Sweep
     - Outcomes
   * - Ring reset across a start
     - 86 taken by the core (whole snapshot, then ``DISCARDED``), 11 dropped
   * - Core reset across a start
     - 100 ``ABORTED``, 8 ``START_REFUSED``, no late start
   * - Ring reset across a table write
     - 73 written whole, 11 dropped
   * - Core reset across a table write
     - 55 completed, 29 ended with error, every written word whole
   * - Core reset across the results copy
     - 29 copied whole, 47 ``ABORTED`` with the old results
   * - Ring reset across the results copy
     - 54 ``DISCARDED``, 22 copied before the reset, registers at reset value
   * - Second ring reset across a discarded results copy
     - 9 ``DISCARDED`` again, 42 cleared. ``BUSY`` falls every time and a later core reset with the core
       idle sets no ``ABORTED``
   * - Core reset from 100 ns before to 300 ns after the ring release, in a discarded run
     - 36 ``ABORTED``, 15 clear. All 28 whose pin falls after the ring has left reset set ``ABORTED``, and
       none leaves ``BUSY``, ``DONE`` or ``DISCARDED`` set

In every run that a ring reset discarded, each ``STATUS`` poll must show ``BUSY`` or ``DISCARDED``, and
``BUSY`` must fall together with ``DISCARDED`` being set. The bench also reads ``STATUS`` in the first packet
after a ring reset mid-classification (``BUSY`` alone), refuses a START and a window command during the
run, and checks ``ABORTED`` for a core reset during the run, once with the ``discard_busy`` synchronizer forced
low a ring cycle ahead of the core reset.

The last sweep of the table failed at 6 points with the two synchronizers reset as before (6.7 to 46.2 ns
after the ring had left reset, ``STATUS`` 0x00), and at 4 points with only the reset synchronizers changed
to assert on their clock. The other counts moved by about one ring cycle's worth of points when that
change came in, because each reset now takes effect up to two edges after its pin falls.

Assertions in the bench check that neither side raises a request or acknowledge while it sees the other in
reset. A zero-delay simulation always resolves two synchronizers of signals that change together in the same
cycle, so the bench forces the ring reset's synchronizer one cycle ahead of the request synchronizers to
check that such a request is ignored. The other case of skew, a request seen a cycle before the reset, is
covered by the sweeps.
