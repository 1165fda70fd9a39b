synth-01: trial synthesis at 256 points
=======================================

The whole RTL was synthesized flat with ``FFT_POINTS`` = 256 and the settings of ``flow/config.mk``
(ABC's speed script, from place-06 on) in the run ``place-06`` (variant ``ci``). Yosys reported::

   133088 2.25E+06 cells
    58314 4.23E+05   sg13g2_buf_1
    10240 5.02E+05   sg13g2_dfrbpq_1
   Chip area for module '\kiviuq_amc': 2250794.915200

Of the 133,088 cells, 68,467 are buffers that ABC adds and the floorplan step removes, so the design
has 64,621 cells. These are 10,240 flops, 16 clock gates, 7 macros and 54,358 gates. With ABC's area
script (variant ``t5``, the RTL of half an hour earlier) the same count was 70,919. The floorplan then
adds 2,898 tie cells and scan replacement 1,280 more. Every flop of the kit has a reset pin, so each
flop without a reset needs a tie (shared by 8), and a macro's unused pins take one each.

Size by unit
------------

Flat synthesis names no unit, so we ran it once more with the hierarchy kept (variant ``hier``, with
ABC's area script). Keeping the hierarchy stops optimization across unit boundaries and gives 100,193
cells in place of 70,919, so the shares matter more than the counts.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 14

   * - Unit
     - Cells
     - Flops
     - Share
   * - ``u_fft``
     - 39,882
     - 4,178
     - 40%
   * - ``u_window``
     - 18,692
     - 975
     - 19%
   * - ``u_ring_fit``
     - 5,927
     - 664
     - 6%
   * - ``u_spectral``
     - 5,920
     - 464
     - 6%
   * - ``u_cordic``
     - 5,891
     - 659
     - 6%
   * - ``u_phase_stat``
     - 5,719
     - 653
     - 6%
   * - ``u_accum``
     - 4,519
     - 444
     - 5%
   * - ``u_ring_node``
     - 3,949
     - 902
     - 4%
   * - ``u_line_search``
     - 3,823
     - 609
     - 4%
   * - ``u_core_link``
     - 1,747
     - 742
     - 2%
   * - ``u_hist``
     - 1,589
     - 351
     - 2%
   * - ``u_tree``
     - 1,467
     - 93
     - 1%
   * - ``u_sequencer``
     - 775
     - 139
     - 1%
   * - ``u_ingress`` and the reset synchronizers
     - 293
     - 137
     - 0%

Placed count
------------

The placement runs add what the table below shows. Scan replacement changes no cell count but adds
about 8% of cell area.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Step
     - Cells
     - Source
   * - Synthesis, ABC buffers removed
     - 64,621
     - this run
   * - Shared ties, floorplan and scan
     - +4,178
     - place-06
   * - Port buffers and ``repair_design`` (scan enable, reset and slew trees)
     - +7,617
     - place-06
   * - Setup repair at placement (``flow/repair.tcl``)
     - +162
     - place-06
   * - Clock tree (10,240 sinks, clusters of 8), estimate
     - +1,500
     - not run
   * - Repair after the tree and at routing, estimate
     - +1,000 to +2,000
     - not run

The placed design of place-06 has 76,571 cells besides the macros, so about 79,000 to 80,000 are to be
expected at the end at 256 points. That is 2.6 times the planned 31,000 and above the ceiling of 62,000
in the locked limits. At 128 points the two SRAM delays stay, the flop delays fall from 63 to 31 words
(about 1,000 flops and their muxes) and one butterfly goes, which saves an estimated 3,000 to 4,000
cells. Neither length comes near 31,000: the
FFT and the window alone hold 59% of the cells.
