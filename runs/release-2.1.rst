Release 2.1
===========

Release 2.1 of ``kiviuq_amc`` is release 2.0 with every pin of the clock network within the grade's
clock transition limit of 0.4 ns. In release 2.0 (run ``signoff-19``, commit ``9e087f3``) the inputs
of four leaf buffers of the FFT's gated pipeline branch,
``clkbuf_leaf_{1,3,4,10}_u_fft.g_stage[2].u_butterfly.pipe_clk/A``, read up to 0.4135 ns at the slow
corner in ``func`` and ``shift``. Neither the sign-off command nor the own checks of that release judged
those pins.

Release 2.1 is **signed off in full** in run ``signoff-20`` (commit ``b23d8cb``): the sign-off command
gives SIGNOFF PASS and every own check of ``make signoff`` passes, the clock measurement with its new
hold on the whole clock network among them. The run started from an empty build folder; its stages up
to the first extraction ran at commit ``ef51b97``, whose inputs to them are the same. The record of
``signoff-20`` gives the detail.

What changed since 2.0
----------------------

- The timing ECO eases each clock net with a load pin above the limit less 0.05 ns before its repairs:
  a driver smaller than ``sg13g2_buf_16`` becomes one, and under an ``sg13g2_buf_16`` the tree buffers
  among the net's loads go down one drive, back again where their own net would go over. In
  ``signoff-20`` its first round took the four leaf buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_4``
  (0.448 to 0.326 ns on the route step's extraction); the second round changed nothing. The worst pin of
  the clock network on the final database reads 312.5 ps at the slow corner.
- The clock measurement (``make own-clocks``) holds every pin of the traced clock nets, the tree's own
  buffer and gate pins among them, to 0.4 ns, in ``func`` at the slow, fast and typical corners and in
  ``shift`` at the slow and fast corners. It fails on the route step's database of ``signoff-20`` (4 pins
  over at slow, 448.2 ps at worst), and ``make own-clocks`` requires it to fail on a copy whose longest
  net of leaf buffers has an ``sg13g2_buf_1`` driver.
- The final database, GDS, netlists, SPEF and Liberty views are new; the outline, pins, macro places,
  grid, spares, chains and the stages up to the ECO have release 2.0's inputs.

What is open
------------

- The command's electrical check does not judge the clock network's inner pins against the constraints'
  ``set_max_transition -clock_path 0.4``; that limit rests on the own clock measurement.
- Release 2.0's open items stand: the antenna part of design review S5, the mutant survivors
  (4 of 30 functional and 5 of 20 control in ``signoff-20``, as in ``signoff-19``), the false path into core registers without a bench assertion, the line search items F1,
  F3 and F5, the grade check's 5 um reach round a trunk net's pins (18 nets), the trunk rule's spacing,
  which rests on the own check, metal density, which the command's DRC does not check, and the chain
  plan check's copy of two procedures. The README lists them.
