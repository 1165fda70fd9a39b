place-01: first placement, one tie per pin
==========================================

The first run through placement (variant ``base``) used the stock tie repair, which gives every tied
pin its own cell, and left the scan pins of the replaced flops open. After ``repair_design`` the log
read::

   [INFO RSZ-0042] Inserted 9337 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 11074 tie sg13g2_tielo instances.
   [WARNING RSZ-0095] found 18896 floating pins.
   Instance count before 89089, after 93859

The 9,337 high ties hold the reset pins of flops that have no reset, because every flop of the kit has
one. The 11,074 low ties came from tying the scan inputs of 9,792 scan flops pin by pin, and the
floating pins were their scan enables and scan inputs in the version before that. Ties alone were a
fifth of the instances. The worst path after ``repair_design`` was a sequential divider in
``u_spectral`` at -5.62 ns, through six levels of fanout buffers on its state decode.

Fixes for place-02: the floorplan hook shares each tie among at most 8 cell inputs (the kit's fanout
limit), scan replacement ties every scan enable to ``scan_en`` and every scan input to a shared low tie,
and the placement stage gains setup repair (``3_6_place_repair_timing``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - place-01
     - place-02
   * - Tie cells
     - 21,693
     - 2,552
   * - Instances after ``repair_design``
     - 93,859
     - 75,923
   * - Floating pins
     - 18,896
     - 0

.. image:: place-01.png
   :width: 480
