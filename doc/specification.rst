Kiviuq-AMC specification
========================

Kiviuq-AMC classifies the modulation format and symbol rate of one channel of the satellite spectrum
monitor. It sits behind the channelizer and takes one complex sample per cycle, which it passes on to
the demodulator three cycles later with a frame marker. Over 64 power frames and 64 envelope frames it
builds an averaged power spectrum, an averaged fourth-power envelope spectrum and histograms of sample
amplitude and phase. It reduces them to a vector of 14 features and walks a decision tree, loaded by
software, to a format class and a rate class. The block is hardened as one flat level, ``kiviuq_amc``,
on IHP SG13G2 at 137 MHz under the long-life grade.

The ports, the ring protocol and the register map are the contract, and they are given in
*Kiviuq-AMC interface*. This page explains how the block meets that contract and derives its sizes and
budgets. Each unit has its own page, which gives the unit's arithmetic exactly.

Targets
-------

These are the limits of the block. The sign-off limits file holds the ones that ``signoff`` judges, and
the project's own checks hold the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Value
   * - Core clock ``clk``
     - 137 MHz (7.30 ns) at the slow corner, 1.08 V, 125 C
   * - Ring clock ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
   * - Scan shift
     - 25 MHz (40 ns) on both clock ports
   * - Clock uncertainty
     - 0.22 ns for setup, 50 ps for hold
   * - West samples
     - 2.9 ns input delay on ``clk``
   * - East samples
     - 3.3 ns output delay on ``clk``
   * - Register ring
     - 22 ns input and output budgets on ``ring_clk``
   * - West-in to east-out latency
     - Fixed, at most 4 cycles (the design uses 3)
   * - Throughput
     - One sample per cycle sustained, one spectrum frame every 256 cycles
   * - Classification
     - At most 40,000 core cycles from an accepted start to ``DONE``, at 256 points with a sample in
       every cycle
   * - Modes
     - ``func`` and ``shift``, full scan in 8 balanced chains, clock gating
   * - Outline
     - Rectangular die of 1.6:1, long west to east, 52% utilization at the floorplan
   * - Edges
     - Channelizer on the west, demodulator on the east, ring and scan on the south
   * - Layers
     - Signals on Metal1 to Metal5, power grid on Metal5 and TopMetal1, TopMetal2 left to the chip
   * - Static IR drop
     - At most 3% on each rail, inside this level
   * - Size
     - About 86,700 placed standard cells and seven SRAM macros at ``FFT_POINTS`` = 256 (first estimate
       31,000 placed instances)

The long-life grade is applied by a project script to the installed PDK and only tightens it. At the slow
corner every late cell delay, data and clock, is derated by 1.05 x 1.07 = 1.1235, early cell delays by
0.95 and nets by 5% both ways. At the fast corner the capture clock's cells take the same 1.1235 for hold.
The maximum transition is 1.0 ns on data nets and 0.4 ns on clock nets, or the PDK's figure where that is
lower. Clock trunks run on Metal4 and Metal5 at double width and spacing, and clock leaves use the default
rules below Metal4. ``signoff`` judges only the 5% derates, so a project check holds the constraints and
the database to the rest of the grade.

Data flow
---------

Samples enter at the west edge into the ingress unit, which registers them and feeds two paths. The
first is the east pipeline, three registers deep, whose last stage drives the east ports directly, so
``out_*`` equal ``in_*`` exactly three cycles later. The second is the analysis path, which sees every
valid sample together with its position on the frame grid (``smp_index``), the kind of its frame
(``smp_kind``) and whether it belongs to the collection (``smp_tag``).

The frame grid counts valid samples, ``FFT_POINTS`` to a frame. While no classification is collecting,
a sample with ``in_sync`` restarts it. During a collection it runs free, so every analysis frame is whole,
and an ``in_sync`` off the grid only sets ``SYNC_OFF_GRID``. There is no back-pressure anywhere. Every
unit on the analysis path accepts a sample in every cycle, and gaps in ``in_valid`` only stretch the
frames.

A classification runs in this order:

#. Software writes ``START``. The ring node passes the configuration snapshot to the core, and the
   sequencer clears both histograms, one address per cycle (256 cycles).
#. The ingress unit begins the collection at the next frame boundary. It tags 128 frames, power and
   envelope in turn, power first.
#. The window unit multiplies each sample of a power frame by the window coefficient of its index.
   For an envelope frame it first forms (I²+Q²)², shifts it right by ``ENV_SHIFT`` and saturates it to
   12 bits, and then windows that real value.
#. The FFT transforms each frame and delivers the bins in bit-reversed order with their index. The
   accumulator adds \|X\|² >> 6 of each bin into the spectrum of the frame's kind, and the first frame of
   each kind writes instead of adding.
#. In parallel, the CORDIC unit turns every tagged sample into an amplitude bin and a phase bin, and
   the histogram unit counts them. The phase is taken after subtracting a ramp of ``PHASE_STEP`` per
   sample, so that a known carrier offset can be removed. With ``PHASE_DELAY`` set to D, the phase bin
   of the tagged sample D earlier is subtracted as well, so that an unknown offset only rotates the
   histogram.
#. After the last tagged sample the sequencer drains the FFT, which advances with zero input until the
   last frame has left, so the drain never waits for samples.
#. The spectral estimator reads the power spectrum for total power, band centre, occupied bandwidth
   B, the -3 dB width and the roll-off. The line search then reads the envelope spectrum on its own
   axis, centred on DC, over one half from ``LINE_GUARD`` to B, because the symbol-rate line sits at
   Rs = B/(1+α), between B/2 and B. It takes the bin that stands out most above the mean of the two bins
   two away on either side. When the -3 dB width is above ``FFT_POINTS``/2 - 1, it reports
   ``FFT_POINTS`` minus that bin. At the same time the ring fitter works on the amplitude histogram and the phase
   statistics unit on the phase histogram.
#. When all four are done, the tree unit walks the table over the feature vector. The results, the
   flags and the cycle count are copied into the ring domain in one transfer, which sets ``DONE``.

As an example, QPSK at a symbol rate of 32 bins with a roll-off of 0.35 occupies about ±21.6 bins of
the power spectrum, so B is about 43 bins (the 0.5% and 99.5% points of a measured spectrum give 39).
The envelope line then appears at bin 32 of the envelope spectrum, between B/2 and B. The phase histogram
has four-fold symmetry, so its fourth and eighth harmonics are strong and the second is near zero, while
8PSK would leave only the eighth.

Note that the line is not the largest bin of the range. The continuous part of the fourth-power
envelope of pulse-shaped PSK is a broad hump near Rs/2, and for this QPSK example the bins around 16 are
larger than the line at 32. The line is narrow, though, so the search compares each bin with its
neighbours two bins away, and through the whole datapath the example gives bin 32 (testbench run
``test=workload``). At roll-offs of 0.25 and below the line is often too weak to see, and the search
reports no line or a bin of the continuum with a strength below about 2. QPSK at 4 samples per symbol
(Rs = 64 bins) with a roll-off of 0.2 is such a case. Its line bin is only 0.94 times the mean of its side
bins, and the block reports bin 41 (``test=rates``). The line search unit page gives the hit rates, and
the design review keeps this as a partly open fault.

A symbol rate above half the sample rate puts the envelope line at its alias. QPSK at 1.6 samples per
symbol (Rs = 160 bins) with a roll-off of 0.35 shows its line at bin 256 - 160 = 96. Its -3 dB width of
154 bins is above 128, so the line search reports 256 - 96 = 160 (``test=rates``). The -3 dB width
comes out a few bins below Rs, so a rate between 128 and about 140 bins can still be reported at its
alias.

The phase ramp removes only an offset that software knows. Any other offset turns the phase during the
collection and flattens the histogram. For example, 8PSK at Rs = 32 bins with an offset of 0.3125 bin
turns 40 times in a collection, and ``HARM_8`` falls from 16,534 to 246. With ``PHASE_DELAY`` at one
symbol (8 samples) the histogram counts the phase change over one symbol, which a constant offset only
shifts by a fixed angle, and ``HARM_8`` comes back to 12,204 (``test=phase``). The first D samples of a
collection have no earlier sample and are counted with their own phase.

The frame kind and a first-sample flag travel with the data through every stage, so no unit needs to
count frames on its own. ``FFT_POINTS`` is the one sizing parameter. It sits in the package at 256, and
the RTL also accepts 128, with frame time and delays following it.

Line search fold
~~~~~~~~~~~~~~~~

The line search has one number to tell a rate above half the sample rate from its alias, the -3 dB width
from the spectral estimator. Release 1.2 folds when the width is above ``FFT_POINTS``/2, that is 129
bins or more. The fold ECO folds from a width of 128 bins (above ``FOLD_WIDTH`` =
``FFT_POINTS``/2 - 1) and changes nothing else.

In theory the half-power width of a raised-cosine band equals Rs. The estimator measures it against the
largest bin, though, and after 64 frames the flat top of the averaged spectrum still ripples, so that
bin stands above the band's mean. The half-peak level then cuts the roll-off inside ±Rs/2, and more so
at large roll-offs. Near half the sample rate the width reads up to 22 bins below Rs, and a rate a few
bins above 128 is reported at its alias.

We measured the width and the reported rate with the bit-exact window, FFT, accumulator, spectral and
line search models (run ``fold-01``). The grid holds 4,896 cases: QPSK, 8PSK, BPSK and 16APSK, rates
from 112 to 176 bins (every bin from 124 to 136, every 4 bins elsewhere), roll-offs of 0.2, 0.25, 0.35
and 0.5 wherever Rs(1 + α) stays below 256, carrier offsets of 0, 6 and -17 bins, and SNRs of 25, 15 and
10 dB and noiseless. A case is found when the reported rate is within one bin of Rs. The table gives the
width and the cases found at some of the rates, out of 192 at each.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rs (bins)
     - -3 dB width (bins)
     - Found, fold above 128
     - Found, fold above 127
   * - 112
     - 98 to 108
     - 154
     - 154
   * - 120
     - 107 to 122
     - 148
     - 148
   * - 124
     - 110 to 120
     - 144
     - 144
   * - 126
     - 116 to 127
     - 140
     - 140
   * - 127
     - 114 to 129
     - 87
     - 87
   * - 128
     - 117 to 127
     - 87
     - 87
   * - 130
     - 119 to 128
     - 0
     - 0
   * - 132
     - 113 to 133
     - 17
     - 18
   * - 134
     - 122 to 134
     - 4
     - 14
   * - 136
     - 125 to 135
     - 72
     - 95
   * - 140
     - 121 to 136
     - 92
     - 94
   * - 160
     - 148 to 167
     - 109
     - 109

The two width ranges overlap, so no threshold separates them. A case whose line is found only without
the fold has a width of 98 to 129 bins, and where release 1.2 reports it right the width reaches 127
(QPSK at Rs = 126, α = 0.25, 15 dB). A case found only with the fold has a width of 109 to 177 bins, the
lowest at 8PSK, Rs = 131, α = 0.5 and 10 dB. We therefore took the lowest threshold that keeps every
case that release 1.2 finds. A threshold of 127 loses none of those 2,223 cases and gains 74, all at a
width of exactly 128, for 2,297 in all. A threshold of 126 already loses 47 cases, all at Rs = 126 with
a width of 127, and one of 120, near the middle of the bias, would gain 746 but lose 155. The margin is
therefore zero on the unfolded side, and the threshold lies 19 bins inside the folded range.

The rest of the overlap stays missed. In 793 cases of the grid the line is found but the width is on the
wrong side of the threshold. They lie at rates from 129 to 144 bins with widths of 109 to 127, except
one at Rs = 127 with a width of 129 that folds although it should not. The run counts them by rate, and
``scripts/fold_grid.py --list`` prints each case with its width. The rate check of the unit tests
(``line_rate_check.py --high``) finds 32 of its 36 cases and lists the other four, all at Rs = 136
and α = 0.5 with widths of 125 and 126.

Two top-level cases show both sides in ``test=rates`` and ``test=rates_odd``. ``8psk_r136`` (8PSK,
Rs = 136, α = 0.35) has a width of exactly 128 from an even start and 129 from an odd one, so the fold
ECO reports 136 from both, where release 1.2 reported 120 from the even start. ``qpsk_r136_a50`` (QPSK,
Rs = 136, α = 0.5) has widths of 121 and 127, so it is still reported at its alias 120 and stays a
listed rate miss.

Word widths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Quantity
     - Width
     - Range
   * - Samples, window output
     - 12 + 12
     - Two's complement
   * - FFT internal and output words
     - 16 + 16
     - Two's complement, scaled per stage on the FFT unit page
   * - Spectrum word
     - 32
     - Sum over 64 frames of \|X\|² >> 6, saturating
   * - Amplitude and phase bins
     - 8
     - 256 bins each
   * - Histogram count
     - 32
     - At most 128 x 256 = 32,768
   * - Feature words
     - 32
     - As listed in the interface
   * - Tree node
     - 64
     - As listed in the interface

The spectrum word cannot overflow at 16-bit FFT words. A bin's \|X\|² is at most 2 x (2\ :sup:`15`)² =
2\ :sup:`31`, which is 2\ :sup:`25` after the shift, and 64 frames sum to at most 2\ :sup:`31`, half the
word's range. The saturating add and the spectrum-saturated flag are kept as the review asked (the
accumulator unit page says why), but a full-scale tone will not set that flag. The envelope shift, by
contrast, saturates readily, since (I²+Q²)² of a full-scale constant envelope is about 2\ :sup:`44`.
The window unit page gives examples.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 48 22

   * - Unit
     - Instance
     - Function
     - Page
   * - ingress
     - ``u_ingress``
     - Input registers, east pipeline, frame grid, frame kind and collection tag
     - Ingress
   * - window
     - ``u_window``
     - Window ROM and two 12 x 12 multipliers, envelope (I²+Q²)² with shift and saturation
     - Window and envelope
   * - fft
     - ``u_fft``
     - Radix-2² single-path delay feedback FFT, 16+16-bit words, three pipelined twiddle multipliers,
       self-advancing drain
     - FFT
   * - accum
     - ``u_accum``
     - Power and envelope spectra, \|X\|² >> 6 added with saturation over 64 frames of each kind
     - Accumulator
   * - cordic
     - ``u_cordic``
     - Vectoring CORDIC, one iteration per stage, amplitude bin (``AMP_SCALE``) and phase bin after the
       ``PHASE_STEP`` ramp and the ``PHASE_DELAY`` difference
     - CORDIC
   * - hist
     - ``u_hist``
     - Read-increment-write of both histograms, with forwarding of the updates in flight, and the clear
     - Histograms
   * - spectral
     - ``u_spectral``
     - Total power, band centre, occupied bandwidth, -3 dB width and roll-off
     - Spectral estimator
   * - line_search
     - ``u_line_search``
     - Symbol-rate bin and line strength from the envelope spectrum
     - Line search
   * - ring_fit
     - ``u_ring_fit``
     - Up to 4 ring radii on the amplitude histogram, ring ratios and spread, at most 8 iterations, with a
       shared sequential divider
     - Ring fitter
   * - phase_stat
     - ``u_phase_stat``
     - Normalized 2nd, 4th and 8th circular-harmonic magnitudes of the phase histogram
     - Phase statistics
   * - tree
     - ``u_tree``
     - Decision-tree walk, one node per table read, with the error outcomes of the interface
     - Tree walk
   * - sequencer
     - ``u_sequencer``
     - Start, histogram clear, collection, drain, post-processing order, done, and the memory window
     - Sequencer
   * - core link
     - ``u_core_link``
     - Core half of every crossing to the ring domain
     - Ring node and crossings
   * - ring node
     - ``u_ring_node``
     - Ring packet node and register file in the ring domain
     - Ring node and crossings

Memories
--------

All seven memories are PDK macros behind two wrappers, ``amc_sram_2p`` and ``amc_sram_1p``. The wrappers
tie ``A_DLY`` and ``B_DLY`` to 1, tie off the BIST ports, drive the bit masks to all ones and register the
read data in the cycle it appears at ``DOUT``. A word addressed in cycle t is therefore in the read
register in cycle t+2, and it stays there until the next read.

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 12 12

   * - Instance
     - Macro
     - Contents
     - Port A
     - Port B
   * - ``u_fft.u_delay128``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - First feedback delay, ``FFT_POINTS``/2 words
     - write
     - read
   * - ``u_fft.u_delay64``
     - same
     - Second feedback delay, ``FFT_POINTS``/4 words
     - write
     - read
   * - ``u_accum.u_spec_power``
     - same
     - Power spectrum, 256 x 32
     - write
     - read, window
   * - ``u_accum.u_spec_env``
     - same
     - Envelope spectrum, 256 x 32
     - write
     - read, window
   * - ``u_hist.u_hist_amp``
     - same
     - Amplitude histogram, 256 x 32
     - write, clear
     - read, window
   * - ``u_hist.u_hist_phase``
     - same
     - Phase histogram, 256 x 32
     - write, clear
     - read, window
   * - ``u_tree.u_table``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Tree table, 64 nodes of 64 bits
     - walk and window
     -

The two-port macro has no conflict handling, so no unit may read and write one address in the same
cycle. The 2-port wrapper asserts this in every simulation outside ``scan_mode``. Three rules keep it
true.

* The delay lines count samples, not cycles. Each sample reads its slot when it arrives, carries the
  slot address through the two cycles of read latency and writes its result back to the same slot. The
  delay is then exactly ``FFT_POINTS``/2 or ``FFT_POINTS``/4 samples (128 and 64 at 256 points, 64 and 32
  at 128) whatever the gaps in ``in_valid``, and a read and a write of one slot are normally that many
  samples apart. A restart that cuts a frame short can bring a slot round while its write is pending, and
  the FFT then drops the read (the FFT unit page gives the case). The flop delay stages and their clock
  gates advance on the FFT's own advance, which is sample valid or the drain.
* The histogram unit compares each new bin with the updates still in flight. On a match it does not read
  the macro and takes the forwarded count instead, so a tone that puts every sample in one bin never reads
  the address being written.
* The window reaches a memory only while the core is idle, and a start waits for an open window
  operation to finish, so a window read never meets the histogram clear or an accumulation.

The tree table is written from a 64-bit staging register that the ring fills with two 32-bit writes
(``WIN_DATA_HI`` and ``WIN_DATA_LO``). The walk and the window share its single port. The window is
refused during a classification, and the walk has priority should both ever ask in one cycle.

SRAM enables, write enables and addresses change only on clock edges, even while a reset is asserted.
The core's reset itself changes only just after a clock edge (section Clocks, resets and modes), and the
flops that drive the macros take it as a synchronous reset or not at all, so a reset never writes a random
word and the tree table keeps its contents through a core reset. While ``scan_en`` is 1 the wrappers hold every macro's
``MEN`` low, so shifted data never reaches an array.

SRAM read path
~~~~~~~~~~~~~~

The read path from a macro into its read register is the tightest path of the block, and it has no
logic to pipeline. The PDK gives a clock-to-output of about 5.32 ns at the slow corner for the load of one
register and a typical clock slew, and the grade's 1.1235 derate makes that 5.98 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - Clock period
     - 7.30
   * - Setup uncertainty
     - -0.22
   * - Macro clock-to-output, derated (5.32 x 1.1235)
     - -5.98
   * - Left for the ``DOUT`` wire, register setup and clock skew
     - 1.10

About 1.1 ns is left, so each read register is placed at its ``DOUT`` pins with no logic in between, and
the clock tree must not deliver the macro's clock later than the register's. A macro clock that arrives
early only helps this path. The placed timing report must show these 256 paths (32 bits on each of the
six two-port macros and 64 on the tree table) with positive slack at the derated slow corner.

The macros' data and address inputs need a hold time of several hundred picoseconds (up to 0.46 ns at the
fast corner), so they need hold cells. We count about two on each of the roughly 380 driven macro inputs
(address, data and enables of the seven macros) in the channel budgets of the floorplan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 44

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - 7.30 ns (137 MHz)
     - Core clock
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz)
     - Asynchronous to ``clk``

In ``func`` the clocks are as above, with ``scan_en`` and ``scan_mode`` at 0. In ``shift`` both clock
ports carry the tester's 25 MHz shift clock, timed together as one phase, with ``scan_en`` and
``scan_mode`` at 1. The SDC clock names equal the port names in both modes.

Each domain has its own active-low reset (``rst_n`` for the core, ``ring_rst_n`` for the ring). The pin goes
through a two-flop reset synchronizer (``amc_reset_sync``) whose flops have no clear of their own, so the
domain enters reset on the second rising edge of its clock after the pin falls and leaves it on the second
rising edge after the pin rises. Every register of the domain sees its reset change just after a clock
edge, and static timing checks the recovery and removal of each flop and the paths from the reset to the
SRAM pins and the ports like any other path. We synchronize the assertion as well as the release because a
pin that falls just before an edge would otherwise clear some of the flops behind a macro or a port before
that edge and leave others to capture on it, which no timing check sees. The pin reaches nothing but the
first flop of its synchronizer and the ``scan_mode`` bypass, and the clock must run while the pin is low.
In ``scan_mode`` the bypass takes the pins straight to the domains, so the tester drives the resets
directly.

A reset takes ``out_valid``, ``out_frame``, ``ring_out_valid`` and ``ring_out_data`` low through their
flops' clear, and the state flops behind the units' clock-gate enables change the same way. Static timing
therefore follows the clear pins to the flops' outputs (OpenSTA's ``sta_preset_clear_arcs_enabled``, set
in the constraints), so those paths meet the port budgets and the gating checks like any other. A path
from the core reset through a clear into a core register is false and carries an exception: the
capturing flop is then held in reset itself, which its recovery check makes sure of, or its synchronous
reset masks the data, or it takes no reset and is loaded again before it is read, as after power-up.
The ring domain has no such path into its own registers. The reset tree is slow (about 5 ns at its far
end), so the place stage gives each clear pin on a timed path through a clear an inverter of its own on
a strong trunk from the tree's root.

What a reset of one
domain alone does at the ports and registers is given in *Kiviuq-AMC interface*, section Resets. Inside the
block it works as follows.

* Every crossing between the domains is a four-phase level request and acknowledge through
  ``amc_sync``. A toggle is never used, because a toggle whose two halves are reset apart shows a false
  event.
* Each domain takes the other's reset through a synchronizer. While it is asserted, the domain drops its
  half of every handshake to idle, refuses new requests (the ring with a status bit, the core by ignoring
  them) and never waits on the other side.
* The data registers of every crossing (configuration snapshot, tree staging and window data, results)
  take no reset and load only while their request is low. A reset clears only the request flop, so it
  never changes data that the other side is capturing.
* The ring holds the start snapshot still until the core acknowledges it, and the core holds its results
  until the ring acknowledges the copy.

The three handshakes (start, window and results) and what each reset does to an open transfer of each are
on the ring node and crossings page.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 8 ring clock cycles (400 ns), with both clocks running. The
synchronizer moves both edges of the pulse by two edges of its clock, so a domain stays in reset for as
many cycles of its own clock as the pin has rising edges while low: 8 ring cycles for a ring reset of 400
ns, and 54 or 55 core cycles (at least 394 ns) for a core reset of 400 ns. The longest chain that a reset
must see through is a core reset watched from the ring domain, counted from the edge on which the core
enters reset.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step
     - ring cycles
   * - The core reset reaches the ring through its synchronizer (two flops and up to one cycle of phase)
     - 3
   * - The ring drops its half of every handshake to idle and sets ``CORE_IN_RESET`` (and ``ABORTED``
       for an open classification)
     - 1
   * - The idle request passes the core's synchronizer (3 core cycles, 22 ns)
     - 1
   * - Chain
     - 5
   * - Margin
     - 3
   * - Minimum length
     - 8

The margin of 144 ns (the core's 394 ns in reset less the 250 ns of the chain) covers a reset edge that
lands just after a ring edge at either end of the pulse. A pin pulse much shorter than a clock cycle can
be missed altogether, which the minimum length rules out. The reverse chain, a ring reset seen by the core, takes about 4 core cycles and fits easily. A pulse of
400 ns spans 400 / 7.30 = 54.8 core periods, so it contains at least 54 rising edges of ``clk``. That is
enough for every synchronous reset on the SRAM enable and address flops and for the core's own half of
each handshake. The resets must be tested at exactly this length, alone and together.

Throughput budget
-----------------

A classification covers 64 power frames and 64 envelope frames, 128 x 256 = 32,768 cycles at 256 points
with a sample in every cycle. The other steps were first estimated and have since been counted by the
units' own testbenches, whose figures are on the unit pages. The table takes the longer of the two
wherever a unit's count depends on its input.

.. list-table::
   :header-rows: 1
   :widths: 46 16 16 22

   * - Step
     - First estimate
     - Unit figure
     - Source of the figure
   * - Histogram clear, one address per cycle
     - 256
     - 257
     - Sequencer page
   * - Wait for the next frame boundary, at most
     - 256
     - 256
     - Ingress page
   * - Frames, 128 x 256
     - 32,768
     - 32,768
     - Ingress page
   * - FFT and accumulator drain
     - 330, in parallel
     - 288
     - FFT and accumulator pages
   * - Ring fitter, 8 iterations of 4 rings
     - 3,200
     - 3,138
     - Ring fitter page
   * - Tree walk, 64 nodes at most
     - 200
     - 258
     - Tree walk page
   * - Total
     - 36,700
     - 36,965
     -

The ring fitter sets the pace. The sequencer starts it, with the spectral estimator and the phase
statistics, once the drain has finished, so the drain counts in the total. The spectral estimator takes
627 cycles and the line search at most 177 after it, and the phase statistics take 1,906 cycles, so both
branches end well before the ring fitter. The first estimate had the ring fitter start at the last binned
sample, in parallel with the drain, which is why its total is about 170 cycles lower. With the unit
figures about 3,000 cycles (8%) are left against the 40,000 of the target. At 128 points the frames take
16,384 cycles and the total is about 20,000.

The testbench's workload run (``test=workload``, in the ``signoff`` bench check on the RTL) measured
36,682 cycles from the accepted start to ``DONE`` on a continuous QPSK stream, which is 3,318 cycles (8.3%)
inside the target. It is below the sum above, mostly because the wait for the frame boundary was
shorter than its worst case.

The workload run of the testbench prints ``FIGURE classify_cycles``, ``FIGURE frame_interval_cycles``,
``FIGURE samples_per_kcycle`` and ``FIGURE latency_cycles``, and the sign-off goals read them
(at most 40,000, at most 256, at least 1,000 and at most 4).

Floorplan
---------

The die is a rectangle of 1.6:1, long west to east, sized from the trial synthesis at 52% utilization
(synthesized cells and macros over the core). The first estimate, before that synthesis, is this.

.. list-table::
   :header-rows: 1
   :widths: 60 25

   * - Item
     - um²
   * - Standard cells, estimate
     - 600,000
   * - Six 2-port macros, 702.83 x 136.97 um each
     - 577,600
   * - Tree table, 784.48 x 64.36 um
     - 50,500
   * - Cells and macros
     - 1,228,100
   * - Core at 52%
     - 2,362,000

The die, not the core, is held to 1.6:1, and the core is the die less margins of 10.08 um east and west
and 11.34 um north and south, rounded to whole rows and sites. For the first estimate that gives a die of
about 1,972 x 1,232 um and a core of about 1,952 x 1,210 um (2,361,000 um², 52.0%).

The trial synthesis (run ``synth-01``) came out far larger. It has 70,919 cells once the buffers that ABC
adds are removed, 10,239 of them flops, and the FFT and the window unit alone hold 59% of them. With
shared tie cells the cell area is 1,068,045 um², so run ``place-04`` sized the core at
2,290.08 x 1,421.28 um and the die at 2,310.24 x 1,443.96 um (52.1%). Up to release 1.3 the flow
repeated this calculation from the synthesized area on every run.

Release 2.0 pins the outline to release 1.3's, as it was fixed at RTL freeze: the die is 2,412.96 x
1,508.22 um and the core 2,392.80 x 1,485.54 um (393 rows of 4,985 sites). The new RTL carries the fold
threshold and is synthesized afresh, and a cell area only 0.57% above release 1.3's would add a row to a
recalculated core and take the die over the die-area goal of 3,640,000 um², which the pinned die meets
with 725 um² to spare. The new netlist therefore sets no size. Its starting utilization is reported
against the 52% target instead, and it is 52.14% in run ``signoff-13``. Scan replacement adds about 8% of
cell area and the repairs at placement about 3%, so the placed design stands near 58%, and the floorplan
check holds 52% (within half a point) at the floorplan, not after placement. The floorplan unit page
gives the positions, the region densities and their run.

The macros are long strips that block Metal1 to Metal4 and bring every pin to one long edge. They go in
rows with their pins facing the logic that uses them, and vertical traffic crosses the rows only through
the gaps and the corridors at the ends. The table gives the rows as first planned for a core 1,220 um
tall. The rows stack inward from the north and south core edges, so the taller core of the trial
synthesis changes only the main band and the width of the east strip.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 12 24

   * - Row
     - y (um)
     - Contents, west to east
     - Orientation
     - Pins face
   * - North edge
     - 1,083 to 1,220
     - ``u_delay128``, ``u_delay64``
     - R0
     - North channel
   * - North channel
     - 983 to 1,083
     - FFT stages 1 and 2, their SRAM registers and hold cells
     -
     -
   * - North tier
     - 846 to 983
     - ``u_spec_power``, ``u_spec_env``
     - R0
     - Main band
   * - Main band
     - 301 to 846
     - Input, window, accumulators, spectral, line search, tree walk, FFT stages 3 to 8
     -
     -
   * - South tier
     - 237 to 301
     - ``u_table`` at x = 843 to 1,627
     - MX
     - Main band
   * - South channel
     - 137 to 237
     - CORDIC, histogram update, ring fitter, phase statistics
     -
     -
   * - South edge
     - 0 to 137
     - ``u_hist_amp``, ``u_hist_phase``
     - MX
     - South channel

The macro rows run from x = 100 um to about 1,546 um, with a 40 um gap between the two macros of each
row at x = 803 to 843. The aligned gaps form a vertical spine at x = 823 um, which is not the core's
centre. The tree table starts at the gap and ends at 1,627 um, past the other rows. The main band holds
the input registers, window and envelope at its west end, fed from the west pins and connected up the
100 um west corridor to FFT stages 1 and 2 in the north channel. The accumulators, spectral estimator and
line search run along its top under the spectrum macros, and the tree walk runs along its bottom above the
table. FFT stages 3 to 8 with all three twiddle multipliers sit from x = 1,100 um eastward and in the east
strip (x above 1,546 um) up to the north edge. Stage 2 leaves the north channel at its east end, and the
FFT output returns west along the top of the band to the accumulators. The ring node and the ring, reset
and test pins sit in the south-east corner, east of the south macros. The west and east sample pins sit at
the main band's height, and the middle register of the east pipeline near x = 975 um.

Every region is budgeted from the trial synthesis in a table of cell area per region, counting the hold
cells on the macro inputs and the tie cells of unused macro pins, and no region may exceed 60% local
density after scan and repair growth. The region table and the positions recomputed for the real core
are on the floorplan unit page. This floorplan is a starting point, and the trial placement and global
route decide it.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells so that a fault found after tape-out can be fixed by a change to the
metal and via layers alone, on the same base masks. The spares stand in small clusters spread over the
core, each holding what a fix of one register's next-state logic needs. Every cluster contains the
cells below and four tie cells, 17 cells and 210.47 um² in all (181.44 um² of spares and 29.03 um² of
ties, from the PDK's Liberty areas).

.. list-table::
   :header-rows: 1
   :widths: 10 24 7 16 43

   * - Kind
     - Cell
     - Count
     - Inputs
     - A fix uses it for
   * - nand2
     - ``sg13g2_nand2_1``
     - 2
     - A, B
     - An AND term, or an inverter with one input left tied
   * - nor2
     - ``sg13g2_nor2_1``
     - 2
     - A, B
     - An OR term, or an inverter with one input left tied
   * - inv
     - ``sg13g2_inv_1``
     - 2
     - A
     - A wrong polarity
   * - buf
     - ``sg13g2_buf_1``
     - 1
     - A
     - A repeater on a long fix wire, or a split load
   * - mux2
     - ``sg13g2_mux2_1``
     - 1
     - A0, A1, S
     - A select, or a hold path that keeps a register's value
   * - a21o
     - ``sg13g2_a21o_1``
     - 1
     - A1, A2, B1
     - An AND-OR term, such as an added set condition
   * - o21ai
     - ``sg13g2_o21ai_1``
     - 1
     - A1, A2, B1
     - An OR-AND-invert term, such as an added clear condition
   * - xor2
     - ``sg13g2_xor2_1``
     - 1
     - A, B
     - A conditional inversion, a compare or a parity bit
   * - delay
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - A
     - A hold fix on a short path
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - 1
     - D, SCD, SCE, CLK, RESET_B
     - A missing state bit or pipeline stage

The spares have 28 inputs per cluster, and each is tied inactive until a fix uses it. One
``sg13g2_tiehi`` holds the five inputs that must be high, which are the flop's ``RESET_B`` and both
inputs of both NAND2, so the NAND2 outputs sit low and a fix can take one input and leave the other tied.
Three ``sg13g2_tielo`` hold the other 23 inputs, eight, eight and seven, so no tie drives more than the
PDK's fanout limit of 8.

Positions
^^^^^^^^^

The clusters are placed by region. One row of clusters is centred in each macro channel, at y = 196.56 um
in the south channel and y = 1,304.10 um in the north channel, with the clusters of each row spread
evenly west and east of the spine at close to the grid pitch. A grid of 140 um pitch, centred in the
core, covers the open bands. A grid point gets a cluster only where the cluster's footprint (two rows,
31.20 x 7.56 um, with two sites of margin either side) lies inside the core and clears every macro, its
keep-out, the spine and both channels, which already have their rows. A register inside an open band is
then at most 140 um (70 + 70 um) from a cluster. Near the macros and the spine, where grid points drop
out, the distance is longer, and the spare check measures it. The clusters are named ``spare_c000``
upward, south to north and west to east, and their cells ``spare_cNNN_KIND_INDEX``
(``spare_c012_o21ai_0``, for example), with the ties ``spare_cNNN_tiehigh_0`` and ``spare_cNNN_tielow_0``
to ``_2``.

Run ``spares-01`` placed 154 clusters, 10 in each channel row and 134 on the grid, with 2,618 cells and
32,412 um² (1.92% of the cell area at global route). Placed utilization at global route moves from
64.13% without the spares to 65.04% with them. The largest distance from a register to its nearest
cluster, along a path that the router can take (the macros block Metal1 to Metal4), is 176.71 um on the
stitched placement, with a median of 70 um, against the reach of 280 um derived below.

Reach
^^^^^

A fix wire runs from a cluster to the register that it mends, so the weakest spare sets how close every
register must be to a cluster. Its reach is the longest wire that it can drive at the slow corner while
the transition at the far end stays within the 1.0 ns limit. ``scripts/spare_reach.tcl`` measures it
with OpenROAD's timer (``openroad -exit scripts/spare_reach.tcl`` from the repository's root), in a
session with the grade's derates and limits. Every spare kind drives wires
of 20 to 1,200 um in 10 um steps, each ending at one or three drive-1 inputs (``sg13g2_nand2_1`` pin A,
2.7 fF each), and the length at the limit is interpolated between the steps. The spares' inputs switch
in 0.2 ns and the flop's clock in 0.4 ns, and the worst arc and edge of each kind counts.

Each wire is read as a ladder of 20 pi segments with the flow's wire estimate of 2.07 ohm/um and
0.173 fF/um. The timer reduces the ladder to an effective capacitance for the driver and an Elmore delay
to the far end, and it gives the far end the driver's edge through that delay, so the wire's resistance
is counted. Near the reach the wire has less than 1 kohm against the several kohm of a drive-1 output,
so the far end is within 2 ps of the driver's pin and the reach is set by the wire's capacitance. Note
that the timer applies derates to delays and not to transitions, so the grade moves none of the figures
below. The aging of the driver's edge is taken into the margin instead.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 16

   * - Cell
     - One load (um)
     - Three loads (um)
     - Three loads, Metal3 (um)
     - Three loads, 1.0 ns input (um)
   * - ``sg13g2_nand2_1``
     - 597
     - 566
     - 540
     - 483
   * - ``sg13g2_nor2_1``
     - 434
     - 402
     - 381
     - 355
   * - ``sg13g2_inv_1``
     - 869
     - 837
     - 808
     - 734
   * - ``sg13g2_buf_1``
     - 865
     - 833
     - 804
     - 834
   * - ``sg13g2_mux2_1``
     - 864
     - 832
     - 803
     - 833
   * - ``sg13g2_a21o_1``
     - 864
     - 832
     - 803
     - 834
   * - ``sg13g2_o21ai_1``
     - 362
     - 330
     - 311
     - 287
   * - ``sg13g2_xor2_1``
     - 426
     - 394
     - 373
     - 364
   * - ``sg13g2_dlygate4sd3_1``
     - 862
     - 830
     - 801
     - 829
   * - ``sg13g2_sdfrbpq_1`` (Q)
     - 867
     - 835
     - 803
     - 835

The OR-AND-invert is the weakest, because its output rises through two p-channel transistors in series.
It drives 330 um into three loads and 362 um into one. The XOR2 and the NOR2 come next, and the gates
with a buffered output barely notice a slow input edge. Metal3 has the highest capacitance per micron of
Metal2 to Metal5 (0.183 fF/um), so its column is the worst layer. On the others the o21ai reaches 337 um
(Metal2), 342 um (Metal4) and 663 um (Metal5).

We plan with a reach of 280 um, 50 um (15%) inside the weakest figure. At 280 um and three loads the
o21ai's far-end transition is 0.878 ns, which leaves room for any one of these:

* the aging factor of 1.1235 applied to the edge as well as to the delay (0.987 ns),
* a wire on Metal3 (0.917 ns),
* an input edge at the 1.0 ns limit (0.984 ns),
* the timer's Arnoldi reduction instead of its default calculator (0.895 ns).

All four at once give 1.171 ns for the o21ai and 1.022 ns for the NOR2, while every other kind stays
below 1.0 ns. A fix that drives a wire near the reach from one of those two gates should therefore go
through the cluster's buffer, which reaches 833 um. The output pin's capacitance limit of 300 fF is
far from any of these wires (about 57 fF at 280 um).

Placement and tie-off
^^^^^^^^^^^^^^^^^^^^^

The spare stage inserts the clusters after global placement, each at its point in two rows, and the
detailed placement legalizes them with the rest of the design. Once legalized, every ``spare_*`` cell
is locked, so no later placement, repair, clock tree or timing ECO moves it. Nothing drives through a
spare, so repair neither sizes nor buffers one. The spares carry no ``dont_touch``, because that
attribute stops the clock tree builder on the flops.

The spare flops stay off the scan chains and the clock tree. The stitch stage and the chain and
floorplan checks leave ``spare_*`` flops out by name and count them against the plan, so the chains
stay 8 x 1,530. A spare flop's ``CLK``, ``SCE``, ``SCD`` and ``D`` are tied low and its ``RESET_B`` high
until an ECO connects them. No clock reaches it, and its output, which drives nothing, never changes
after power-up.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin sits on the south edge at the spine. The trunk runs north up the spine on Metal4 at double
width and spacing, its branches use Metal5 under the same rule, and the leaves use the default rules below
Metal4. Each macro clock pin is clocked no later than its read registers, as the read-path budget
requires. The read registers sit behind unit clock gates, so the macro is fed from the free-running part
of the tree, a few cells above them. ``ring_clk`` has its own tree. It serves the ring node and the ring
halves of the crossings, whose registers the placer puts next to the core logic that they exchange data
with, not only in the south-east corner. In ``shift`` both trees carry the shift clock. They are not
balanced against each other, and a lockup latch sits wherever a scan chain passes from one clock to the
other. *Kiviuq-AMC clock tree* describes how the tree is built.

Clock gates are instantiated in the RTL through ``amc_clock_gate`` (the PDK's latch-based gate, with
``scan_en`` on its test enable) at unit level for the FFT, the accumulators, CORDIC and histograms, the
spectral estimator and line search, the ring fitter and the tree, and on the flop delay lines. They are
enabled by sample valid or by the unit's activity.

Power grid
----------

The standard-cell rails on Metal1 (0.44 um wide, one rail between every two rows of 3.78 um) are fed
straight from TopMetal1 stripes through via stacks at every crossing. The TopMetal1 stripes run
north-south in ``VDD`` and ``VSS`` pairs, 4.0 um wide and 4.0 um apart, every 75.6 um, and reach the die
edge. They are the block's supply pins over their whole length. TopMetal2 is left to the chip, whose
straps cross the block and connect to those pins.

The macros bring their supplies up as upright Metal4 pins, which the Metal1 rails cannot reach. Over each
macro we lay Metal5 straps east-west (2.0 um wide, about one every 16 um, with ``VSS`` straps between the
``VDD`` ones) and join them down to the Metal4 pins and up to the TopMetal1 stripes. The straps are
placed on the macro's own supply bands, read from its LEF, because the bands differ between the macros
and a strap that misses a band leaves that supply open. The tree table's ``VDDARRAY!`` pins, for example,
cover only y = 45.5 to 64.4 um of the macro (18.9 um), and every band gets at least two straps. Outside
the macros Metal5 carries no grid, so its tracks stay free for signals and the clock branches.

IR-drop budget
~~~~~~~~~~~~~~

The static drop must stay within 3% on each rail inside this level, measured from the TopMetal1 pins at
the workload's power. At the nominal 1.20 V of the typical corner that is 36 mV. The chip's own drop above
these pins is the chip's budget and adds to ours. The assumed chip straps and feed points are stated in
*Kiviuq-AMC integration notes*, section Power.

The estimate below uses the grid above and an estimated 150 mW at 1.20 V, of which about 41 mW is the
macros' read and write energy from the PDK's Liberty (8.1 mW for a 2-port macro that is read and written
in every cycle, as the delay lines and histograms are during a collection). The rest is scaled from the
cell area of the trial synthesis. That is 125 mA on each rail over the 3.25 mm² core of ``place-04``, a
current density close to the first estimate's. All figures are estimates until the power and ir checks
of ``signoff`` run on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 62 18

   * - Part of the path
     - mV, estimate
   * - Metal1 rail between two TopMetal1 crossings, 75.6 um apart
     - 0.1
   * - Via stack from Metal1 to TopMetal1 at one crossing, about 10 ohm
     - 0.2
   * - TopMetal1 stripe between chip straps 151.2 um apart
     - 0.1
   * - Macro supply pins through Metal5 and their via stacks, busiest macro
     - 3
   * - Total, busiest point
     - about 4

The estimate is about 0.3% of the supply, nine times below the limit, so even twice the estimated power
leaves ample margin. The grid's pitch is therefore set by routing resources rather than by drop.

Test
----

Full scan is stitched by location after placement into 8 chains of equal length (within one flop) on
``scan_in[7:0]`` and ``scan_out[7:0]``. Until then ``scan_out`` is tied low in the RTL. The macros are not
scanned, but their read registers are. The chains cross between the two clocks only through lockup
latches. The scan shift simulation must shift a pattern through every chain and compare the tree table
before and after, to show that no macro was written while ``scan_en`` was 1. It waits for the stitched
chains. The same-address assertion of the 2-port wrapper is off in ``scan_mode``, because shifted flops
drive the macro ports there.

Sign-off
--------

There is one level, ``kiviuq_amc``, with the modes ``func`` and ``shift`` at the PDK's default corners.
The sign-off configuration includes the locked limits, and the design passes when ``signoff`` gives
SIGNOFF PASS and the project's own checks pass. What is tested and how is in *Kiviuq-AMC verification*,
and the review findings and the test or run that covers each are in *Kiviuq-AMC design review*.

Open points
-----------

* The planned size is the measured one. The first estimate was about 31,000 placed instances. Run
  ``synth-01`` gave 64,621 cells after synthesis at 256 points, and the routed design of run
  ``signoff-03`` has 86,719 placed standard cells. The FFT and the window hold about 60% of them, in
  multipliers, butterflies and coefficient tables rather than in delay length, so 128 points would save
  only an estimated 3,000 to 4,000 cells while halving the resolution that the line search works at.
  ``FFT_POINTS`` therefore stays at 256, and no function is cut or added for size. The sign-off size
  check counts 69,540 logic cells against its bar of 93,000, 1.5 times the 62,000 of the locked limits
  (run ``signoff-03``), and passes.
* The cell area, the placed utilization, the power and the IR drop above are estimates. Each is replaced
  by its measured figure, with the run that gave it, once that run exists.
* The classification time is measured at 256 points only, because the top-level cases are generated for
  256 points.
