place-03: ripple increments from ABC
====================================

With the scan enable buffered, setup repair at placement ended at -4.43 ns, and ``flow/report.tcl``
grouped the misses by unit::

   units                               slack   ends  depth  worst path
   u_hist -> u_hist                   -4.506     28     59  u_hist.u_hist_amp.b_rdata[1]$_DFFE_PP_/Q -> u_hist.u_amp_update.wr_data[31]$_DFF_P_/D
   u_sequencer -> u_sequencer         -2.251     10     61  u_sequencer.busy$_SDFFE_PN0P_/Q -> u_sequencer.cycles[31]$_SDFF_PN0_/D
   u_spectral -> u_spectral           -0.681      4     13  u_spectral.state[0]$_DFFE_PN0P_/Q -> u_spectral.moment[3]$_SDFFCE_PN0P_/D
   u_tree -> u_tree                   -0.527      6     26  u_tree.u_table.rdata[59]$_DFFE_PP_/Q -> u_tree.walk_addr[5]$_SDFFE_PN0P_/D

The two worst are 32-bit increments (the histogram count and the cycle counter), mapped as ripple
chains of 81 ``nor2`` and 75 ``inv`` cells. ABC maps against the clock period with its own delay model,
which has no aging derate, no uncertainty or setup and no wires, and in which the chains fit 7.30 ns.
After the derate of 1.1235 and with fanout buffers they took 11 ns.

Two other faults showed in the same run. The ties shared along a macro edge made long nets, and a BIST
address pin of ``u_fft.u_delay128`` saw a slew of 1.18 ns against its limit. The early sign-off run
failed on the SDC::

   FAIL  sdc          18 of 23 items passed
     fail driver/func: clk, ring_clk, ring_rst_n and 1 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
     fail input_delay/shift: in_i[0], in_i[10], in_i[11] and 23 more: no [[timing.port]] gives input_ns

Fixes for place-04: ABC maps against 5.0 ns (7.30 / 1.1235 = 6.50 ns, less about 0.6 ns of uncertainty
and setup and about 1 ns for wires and buffering). A macro pin gets a tie of its own. The sign-off
configuration gains port entries for the clocks and resets, the scan ports and the functional ports in
shift, with the budgets that the SDC sets. The early run then gave::

   PASS  sdc          23 of 23 items passed, 49 s
   SIGNOFF PARTIAL kiviuq_amc (not signed off): 4 passed; not applicable: placement

.. image:: place-03.png
   :width: 480
