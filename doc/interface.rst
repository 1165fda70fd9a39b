Kiviuq-AMC interface
====================

Kiviuq-AMC sits between the channelizer on its west edge and the demodulator on its east edge. Samples
pass through it unchanged, three cycles late, while it classifies the channel. Software reaches it over
the chip's register ring, which also carries the decision-tree table and read access to the four analysis
memories. This page is what the ports and registers do, in enough detail to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 137 MHz (7.30 ns)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 20 MHz (50 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``in_valid``
     - in
     - ``clk``
     - A sample is present on ``in_i`` and ``in_q``
   * - ``in_i[11:0]``, ``in_q[11:0]``
     - in
     - ``clk``
     - Complex sample, two's complement
   * - ``in_sync``
     - in
     - ``clk``
     - With ``in_valid``, the first sample of a channelizer frame
   * - ``out_valid``, ``out_i``, ``out_q``, ``out_sync``
     - out
     - ``clk``
     - ``in_valid``, ``in_i``, ``in_q`` and ``in_sync`` exactly 3 cycles later
   * - ``out_frame``
     - out
     - ``clk``
     - With ``out_valid``, the first sample of an analysis frame
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - Ring bytes to the next node
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - both
     - Test mode, 0 in functional mode; bypasses both reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - Scan chains, one bit each

Sample path
-----------

There is no back-pressure, so the channelizer may present a sample in every cycle. The east outputs copy
the west inputs with a fixed latency of exactly 3 ``clk`` cycles, whether the core is classifying, idle or
in reset. Only ``out_valid`` is forced. It is held low while the core is in reset and until the first
sample taken after the release arrives, so that no sample taken in reset, and none still inside the block
when the reset takes effect, appears on the east side. Section Resets gives the edges.

The analysis frame grid counts valid samples, ``FFT_POINTS`` (256) to a frame. While no classification is
collecting, a sample with ``in_valid`` and ``in_sync`` both high restarts the grid and becomes the first
sample of a frame. After a core reset the first sample taken is index 0 of a frame. During a collection
the grid runs free, so that every analysis frame is whole. An
``in_sync`` that then falls off the grid sets the ``SYNC_OFF_GRID`` flag of the classification and is
otherwise ignored. ``out_frame`` marks the sample that the grid counted as the first of a frame, 3 cycles
after it arrived.

Register ring
-------------

The ring is a daisy chain of nodes, 8 bits wide with a valid, clocked by ``ring_clk``. Every node passes
each byte on one ring cycle later, so this block adds exactly one cycle of latency to the ring. A packet is
seven bytes long and packets are separated by at least one idle cycle (``ring_in_valid`` low).

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Name
     - Contents
   * - 0
     - command
     - Bit 7 is 1 for a write and 0 for a read, bits 6 to 4 are 0, bits 3 to 0 name the node
   * - 1, 2
     - address
     - Register word address, most significant byte first
   * - 3 to 6
     - data
     - 32-bit data, most significant byte first

This block is node 1 (``RING_NODE``). A packet for another node passes unchanged. A write to this node
takes effect when its seventh byte arrives and also passes on unchanged. On a read, the node copies the
whole addressed register when the second address byte arrives and puts that copy in place of the four data
bytes as they pass, so a read is never torn by a register that changes mid-packet. A read or write of an
unused address returns zero and has no effect.

A node acts only on a complete run of seven bytes. It clears its byte count on every idle cycle and ignores
any byte after the seventh until the next idle cycle. A packet cut short by a reset further up the ring is
therefore dropped whole, and the ring reframes on the next packet. After its own reset a node neither acts
nor forwards until it has seen ``ring_in_valid`` low (the last cycle of the reset counts). A command byte
whose bits 6 to 4 are not 0 addresses no node, so that packet passes unchanged.

Register map
------------

Addresses are word addresses, and every register is 32 bits wide. Bits that the table does not list read 0
and ignore writes, and a read or write of an unlisted address returns zero and has no effect. Every
register lives in the ring domain. The reset column gives the value after a ring reset, which applies to
the result registers as well, while a core reset changes only the ``STATUS`` bits that report it. Access is
RW (reads back what was last written), RO (a write has no effect, so writing never clears a status bit) or
WO (a write acts on the field, which reads 0).

.. list-table::
   :header-rows: 1
   :widths: 9 13 7 16 6 11 38

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Effect
   * - 0x0000
     - ``ID``
     - 31:0
     - ``ID``
     - RO
     - 0x4B414D43
     - Block identifier ("KAMC" in ASCII)
   * - 0x0001
     - ``CONTROL``
     - 0
     - ``START``
     - WO
     - 0
     - Writing 1 requests a classification (section Classification)
   * -
     -
     - 1
     - ``TABLE_LOADED``
     - RW
     - 0
     - Software sets it once the tree table holds a valid tree. Every write to ``CONTROL`` loads it, also one
       whose start is refused, and an accepted start takes the value of its own write
   * - 0x0002
     - ``STATUS``
     - 0
     - ``BUSY``
     - RO
     - 0
     - Set when a start is accepted, also while the start waits for a window command, and cleared when its
       results arrive or a core reset ends it. Also set while a classification from before a ring reset
       finishes
   * -
     -
     - 1
     - ``DONE``
     - RO
     - 0
     - The result registers hold a classification. Cleared by the next accepted start
   * -
     -
     - 2
     - ``ABORTED``
     - RO
     - 0
     - A core reset ended a classification. Cleared by the next accepted start
   * -
     -
     - 3
     - ``CORE_IN_RESET``
     - RO
     - 0
     - The core reset is asserted now, as seen through a synchronizer into the ring domain. It can read 1 one
       ring cycle before ``BUSY`` falls and ``ABORTED`` is set
   * -
     -
     - 4
     - ``START_REFUSED``
     - RO
     - 0
     - A start was refused, because a classification was running or finishing or the core was in reset.
       Cleared by the next accepted start
   * -
     -
     - 5
     - ``DISCARDED``
     - RO
     - 0
     - The ring was reset during the last classification, whose results were discarded. Cleared by the next
       accepted start
   * -
     -
     - 6
     - ``WIN_ERROR``
     - RO
     - 0
     - Copy of ``WIN_STATUS`` bit 2
   * - 0x0003
     - ``ENV_SHIFT``
     - 5:0
     - ``ENV_SHIFT``
     - RW
     - 32
     - Right shift that brings the envelope (I²+Q²)² to 12 bits
   * - 0x0004
     - ``AMP_SCALE``
     - 11:0
     - ``AMP_SCALE``
     - RW
     - 0x400
     - Amplitude bin scale, unsigned with 10 fraction bits
   * - 0x0005
     - ``PHASE_STEP``
     - 15:0
     - ``PHASE_STEP``
     - RW
     - 0
     - Phase ramp step per sample, two's complement, in units of 2π/65536
   * - 0x0006
     - ``FIT_CONFIG``
     - 3:0
     - ``ITERATIONS``
     - RW
     - 8
     - Ring-fit iterations, 1 to 8 (0 counts as 1, above 8 as 8)
   * -
     -
     - 6:4
     - ``RINGS``
     - RW
     - 4
     - Rings, 1 to 4 (0 counts as 1, above 4 as 4)
   * - 0x0007
     - ``LINE_GUARD``
     - 7:0
     - ``LINE_GUARD``
     - RW
     - 2
     - Envelope bins next to DC left out of the line search
   * - 0x0008
     - ``PHASE_DELAY``
     - 5:0
     - ``PHASE_DELAY``
     - RW
     - 0
     - Delay D in tagged samples. When D is not 0, each phase bin has the phase bin of the sample D earlier
       subtracted before it is counted. 0 turns this off
   * - 0x0010
     - ``CLASS``
     - 3:0
     - ``FORMAT``
     - RO
     - 0
     - Format class
   * -
     -
     - 7:4
     - ``RATE``
     - RO
     - 0
     - Rate class
   * -
     -
     - 14:8
     - ``NODES``
     - RO
     - 0
     - Tree nodes visited
   * -
     -
     - 15
     - ``TREE_ERROR``
     - RO
     - 0
     - The walk ended with an error (section Classification)
   * - 0x0011
     - ``CYCLES``
     - 31:0
     - ``CYCLES``
     - RO
     - 0
     - Core cycles from the accepted start to done
   * - 0x0012 to 0x001F
     - ``FEATURE0`` to ``FEATURE13``
     - 31:0
     - feature
     - RO
     - 0
     - The feature vector, listed below
   * - 0x0020
     - ``RING_RADII``
     - 31:0
     - ``RADIUS0`` to ``RADIUS3``
     - RO
     - 0
     - Ring radii in amplitude bins, ring 0 in bits 7 to 0 up to ring 3 in bits 31 to 24
   * - 0x0021
     - ``FLAGS``
     - 0
     - ``TREE_ERROR``
     - RO
     - 0
     - Copy of ``CLASS`` bit 15
   * -
     -
     - 1
     - ``SPEC_SATURATED``
     - RO
     - 0
     - A spectrum sum saturated. Never set at 16-bit FFT words, whose 64-frame sum stays below
       2\ :sup:`31`
   * -
     -
     - 2
     - ``ENV_SATURATED``
     - RO
     - 0
     - The envelope shift saturated
   * -
     -
     - 3
     - ``SYNC_OFF_GRID``
     - RO
     - 0
     - An ``in_sync`` fell off the grid during the collection
   * - 0x0030
     - ``WIN_ADDR``
     - 7:0
     - ``WORD``
     - RW
     - 0
     - Word address in the memory
   * -
     -
     - 10:8
     - ``MEMORY``
     - RW
     - 0
     - 0 tree table, 1 power spectrum, 2 envelope spectrum, 3 amplitude histogram, 4 phase histogram
   * - 0x0031
     - ``WIN_DATA_HI``
     - 31:0
     - data
     - RW
     - 0
     - Bits 63 to 32 of the window word. A window read that ends without error loads it
   * - 0x0032
     - ``WIN_DATA_LO``
     - 31:0
     - data
     - RW
     - 0
     - Bits 31 to 0 of the window word. A window read that ends without error loads it
   * - 0x0033
     - ``WIN_CMD``
     - 0
     - ``READ``
     - WO
     - 0
     - Writing 1 issues a read, unless bit 1 is also 1
   * -
     -
     - 1
     - ``WRITE``
     - WO
     - 0
     - Writing 1 issues a write. A write to ``WIN_CMD`` with both bits 0 issues nothing
   * - 0x0034
     - ``WIN_STATUS``
     - 0
     - ``BUSY``
     - RO
     - 0
     - A window command was accepted and has not ended
   * -
     -
     - 1
     - ``DONE``
     - RO
     - 0
     - The last command has ended. Cleared by the next accepted command
   * -
     -
     - 2
     - ``ERROR``
     - RO
     - 0
     - A command was refused. Cleared by the next accepted command

Configuration registers (0x0003 to 0x0008, and ``TABLE_LOADED``) are copied into a start snapshot when a
start is accepted, and the core takes its configuration from that snapshot. Writing them during a
classification changes what they read at once but changes nothing in the classification until the next
start. Results are copied into the ring domain in one transfer when a classification ends, and ``DONE``
and ``BUSY`` change in the same ring cycle, so a set read after ``DONE`` belongs to one classification.
The result registers then hold their values until the next results copy or a ring reset. An accepted start
clears ``DONE`` but leaves them as they were.

The feature vector, in the order in which the tree addresses it:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Index
     - Feature
     - Meaning
   * - 0
     - ``TOTAL_POWER``
     - Sum of the averaged power spectrum, shifted right by 8, saturating at 2\ :sup:`32`-1
   * - 1
     - ``CENTRE``
     - Band centre in bins, two's complement
   * - 2
     - ``BANDWIDTH``
     - Occupied bandwidth B in bins
   * - 3
     - ``WIDTH_3DB``
     - Width at half the peak power, in bins
   * - 4
     - ``ROLLOFF``
     - Roll-off α, unsigned with 8 fraction bits
   * - 5
     - ``RATE_BIN``
     - Symbol rate in bins: the envelope bin k of the line, or ``FFT_POINTS`` - k when ``WIDTH_3DB`` is above
       ``FFT_POINTS``/2 - 1
   * - 6
     - ``LINE_STRENGTH``
     - Line over the mean of its two side bins, two bins away on either side, 8 fraction bits
   * - 7 to 9
     - ``RING_RATIO_1`` to ``_3``
     - Ring radius over the innermost, 8 fraction bits
   * - 10 to 12
     - ``HARM_2``, ``HARM_4``, ``HARM_8``
     - Normalized phase-histogram harmonic magnitudes, 16 fraction bits
   * - 13
     - ``AMP_SPREAD``
     - Amplitude spread about the fitted rings

The units' own pages in the specification give each feature's arithmetic exactly.

Classification
--------------

Software loads the tree table through the window, sets ``TABLE_LOADED``, writes the configuration and
then writes ``START``. The start is accepted when the core is idle and out of reset, and it waits for any
window operation in progress to finish. The core then clears both histograms, waits for the next frame
boundary, collects 64 power frames and 64 envelope frames in turn (power first), drains the FFT, runs the
spectral estimator, line search, ring fitter and phase statistics, walks the tree and copies the results
into the ring domain, which sets ``DONE``. From an accepted start to ``DONE`` takes at most 40,000 core
cycles at 256 points with a sample in every cycle.

The tree table holds 64 nodes of 64 bits. The walk starts at node 0 and reads one node at a time.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Internal node (bit 63 = 0)
   * - 62 to 58
     - Feature index, 0 to 13
   * - 45 to 40
     - Next node when the feature is below the threshold
   * - 37 to 32
     - Next node otherwise
   * - 31 to 0
     - Threshold, compared unsigned with the feature word

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Leaf (bit 63 = 1)
   * - 7 to 4
     - Rate class
   * - 3 to 0
     - Format class

Other bits are ignored.

A walk that visits more than 64 nodes, meets a feature index above 13, or starts while ``TABLE_LOADED`` is
0 ends with format and rate class 0xF and sets the tree error bit.

Memory window
-------------

The window reaches the tree table (read and write) and the two spectra and two histograms (read only). To
write a tree node, software writes ``WIN_DATA_HI`` and ``WIN_DATA_LO``, then ``WIN_ADDR``, then ``WIN_CMD``
with bit 1 set. To read a word, it writes ``WIN_ADDR`` and then ``WIN_CMD`` with bit 0 set, polls
``WIN_STATUS`` until done, and reads the data registers (a spectrum or histogram word comes back in
``WIN_DATA_LO``, with ``WIN_DATA_HI`` zero). A command takes the memory, the address and the write data
from the registers when it is accepted, so writing them again while it is busy does not change it.

The core serves a window command only while it is idle, one at a time. A window write and a tree walk can
therefore never meet on the table, and a window read never meets the histogram clear or an accumulation.
At the rated clocks a command ends within 6 ring cycles of the cycle that accepts it. At 128 points words
128 to 255 of the spectra hold no data, and their value is free.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Command
     - ``WIN_STATUS``
     - Memory and data registers
   * - Accepted, names a valid word
     - Busy at once, with done and error cleared. Then busy falls and done rises
     - A write stores the node. A read loads both data registers, over any software write to them made
       while it was busy, including one in the same ring cycle
   * - Accepted, names no valid word (a write to any memory but the tree table, a memory code above 4, a
       tree table address above 63)
     - Busy, then done with error
     - Untouched
   * - Issued while a classification is running or finishing (``BUSY`` set, also for a start that waits for
       a window command) or while the core is in reset, unless another command is busy, when the next row
       applies
     - Done and error at once
     - Untouched
   * - Issued while another command is busy
     - Error at once. The busy command still ends and sets done, and error stays set until the next accepted
       command
     - The busy command completes as above, the new one is dropped
   * - Open when a core reset begins
     - Done and error
     - A write stores the whole node or none of it
   * - Open when a ring reset begins
     - Reset value (0)
     - A write stores the whole node or none of it, and the data registers return to 0

Requests that can meet
----------------------

Only one packet crosses the ring at a time, so two ring accesses never meet in one cycle. They meet the core
instead, which runs a classification or a window command while software keeps accessing registers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - ``START`` while busy or in core reset
     - Refused, ``START_REFUSED`` set, the running classification continues with its own snapshot.
       ``TABLE_LOADED`` still takes bit 1 of the write
   * - ``START`` while the core finishes a classification that a ring reset discarded
     - Refused, ``START_REFUSED`` set. The core is seen idle again at most 4 ring cycles after
       ``DISCARDED`` is set. A window command is accepted once ``DISCARDED`` is set
   * - ``START`` while a window command is busy
     - Accepted, with ``BUSY`` set at once. The classification begins once the window command has ended, and
       a window command issued in between is refused
   * - Window command during a classification
     - Refused at once with done and error, and no memory is touched
   * - Window command while another is busy
     - The new one is refused with error, and the busy one ends normally
   * - Write to ``WIN_ADDR``, ``WIN_DATA_HI`` or ``WIN_DATA_LO`` while a window command is busy
     - The register takes the write, and the command keeps what it took when it was accepted. A read that
       ends without error then loads both data registers
   * - Configuration or ``TABLE_LOADED`` write during a classification
     - Reads back at once and takes effect at the next start, because the start snapshot holds
   * - Read of a result register during a classification
     - The last completed classification's value, or the reset value when none has completed since the last
       ring reset
   * - Register read during the results copy
     - Returns either the whole old or the whole new word, never a mix
   * - Write to a read-only register, ``STATUS`` and ``WIN_STATUS`` included
     - No effect, and no status bit is cleared
   * - Core reset during a classification or a window command
     - Section Resets. The classification ends with ``ABORTED``, and a window command ends with done and error
   * - Ring reset during a classification or a window command
     - Section Resets. The classification runs to its end and sets ``DISCARDED``, and a window command
       either completes in the core or is dropped, never in part
   * - ``in_sync`` off the grid during a collection
     - Ignored by the grid, ``SYNC_OFF_GRID`` set in ``FLAGS``
   * - ``in_sync`` while not collecting
     - Restarts the grid at that sample

Resets
------

Each domain has its own active-low reset pin, which may change at any time. The block synchronizes both
edges of it. A domain enters reset on the second rising edge of its own clock after the pin falls and
leaves it on the second rising edge after the pin rises, so its clock must run while the pin is low. Both
pins must be held low for at least 8 ring clock cycles (400 ns, which is at least 54 core cycles), so that
every synchronizer and both halves of every handshake see the reset. Every output changes only on a rising
edge of its own clock, also when a reset takes effect. Either clock may run below its rated frequency. Each
reset must then last at least 8 ring cycles and 54 core cycles, and bounds given in cycles of the other
clock hold at the rated frequencies.

A core reset alone aborts any classification, drops every sample in flight and holds ``out_valid`` low. The
ring keeps forwarding packets and answers for the core: ``CORE_IN_RESET`` is set while the reset lasts, a
classification in progress sets the sticky ``ABORTED``, and a start is refused. The tree table keeps its
contents, because the memories' enables change only on clock edges.

A ring reset alone returns every ring register to its reset value and holds ``ring_out_valid`` low. The core
finishes any classification in progress with the configuration that it took at start, and then discards
its results and sets ``DISCARDED``. Neither side waits on the other while the other is in reset.

A core reset during such a discarded run sets ``ABORTED`` as well when ``rst_n`` falls after the ring has left
its own reset, that is after the second ``ring_clk`` rising edge after ``ring_rst_n`` rises. When ``rst_n``
falls earlier, the ring may see the core reset while it is still in reset itself, and ``ABORTED`` may then
stay clear. ``STATUS`` shows no other trace of that run in either case.

Up to the edge on which a reset takes effect, its domain works normally. A sample still inside the core
on the second ``clk`` rising edge after ``rst_n`` falls is dropped, so ``out_valid`` is low from that edge on,
and the last sample to leave east is the one sampled three edges earlier. On the second ``ring_clk`` rising
edge after ``ring_rst_n`` falls, ``ring_out_valid`` goes low, so the last byte forwarded is the one sampled
on the first. A packet whose seventh byte was forwarded by then reaches the next node whole, and one cut
by the reset reaches it as a short run, which every node drops.

After either reset, a ring access or a sample in the first cycle after release is handled normally. The
first sample taken is the one sampled on the third ``clk`` rising edge after ``rst_n`` rises, and the first
packet taken is one whose command byte is sampled on the third ``ring_clk`` rising edge after ``ring_rst_n``
rises, provided ``ring_in_valid`` was low on the second.
