eco-04: the ECO routes every clock net again
============================================

The ECO of ``signoff-04`` kept the clock nets' wires and left 150 of them open. We ran the ECO twice
more on that run's routed database before its ECO (``base`` of the clean clone, with the same
extraction), on 6 threads each, side by side:

* ``c2_eco`` destroyed every clock net's wires and then routed the leaf nets once more as a net list of
  their own on Metal2 and Metal3, as the route step does since ``grade-01``. Its detailed route ended
  with no violation, but the first antenna repair after it crashed OpenROAD:

  .. code-block:: text

     [INFO GRT-0012] Found 1 antenna violations.
     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      4# grt::RepairAntennas::insertDiode(...)

* ``c2b_eco`` destroyed every clock net's wires and left the leaf nets on the ECO's own guides, which
  use the signal layers. It routed clean (1,357 violations in the first pass, none after the third),
  repaired three antennas, and went on to its final report and GDS.

``flow/eco.tcl`` now does what ``c2b_eco`` did. The ECO started from sign-off's -0.39 ns setup and
-0.05 ns hold, resized 51 cells, added 71 hold buffers and routed 2,789 nets again, 2,223 of them clock
nets. The leaf nets' wires on Metal4 and Metal5 that this brings back are the grade check's leaf item.
Sign-off's judgement of ``c2b_eco`` is run ``signoff-05``.
