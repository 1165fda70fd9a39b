signoff-16: release 2.0 with the clear paths timed, stopped before sign-off
============================================================================

``make signoff FLOW_CORES=12 CORES=12`` ran in a clean clone with an empty build folder and an empty
``HOME``, to lay out the three repairs of release 2.0 together with the second ECO round's margin of
0.10 ns: the spectral estimator and the line search following ``FFT_POINTS`` (commit ``c29909b``) and
static timing through the flops' clear pins. It was started four times and stopped each time for the
constraints of those clear paths, and no database of it reached the sign-off command. Run ``signoff-17`` is the next start.

The first start: paths from a clear into core registers
--------------------------------------------------------

At ``c29909b`` the constraints set ``sta_preset_clear_arcs_enabled`` and nothing else. The place stage's
setup repair began from 2,069 violating endpoints and -5.22 ns:

.. code-block:: text

   Startpoint: u_core_reset.held$_DFF_P_
   Endpoint: u_spectral.u_divider.remainder[29]$_DFFE_PP_
      4.784 v load_slew2808/X (sg13g2_buf_4)          16 buffers into the reset tree
      5.143 v u_spectral.state[1]$_DFFE_PN0P_/Q        through the clear
     11.919 v u_spectral.u_divider.remainder[29]$_DFFE_PP_/D
      7.080   data required time

The reset tree reaches its far sinks after about 5 ns, which recovery allows (+0.49 ns at placement),
and from a clear into ordinary logic no path meets the period. Such a path into a core register is
false (*Kiviuq-AMC specification*, section Clocks, resets and modes), and the run was stopped 47 minutes
in. With that false path, the paths that stay timed still missed at placement: ``out_valid`` sits
behind 16 buffers of the tree, which run from the synchronizer at y = 234 um up to y = 1,270 um and
back down to the flop at y = 699 um. Commit
``47e859f`` added the false path and the place stage's reset branches, each clear pin on such a path
under 1.5 ns of slack moving to an inverter of its own beside its flop on a strong trunk from the tree's
root. At placement, with ideal clocks and before setup repair:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoint through a clear
     - Untimed (``signoff-15``)
     - False path alone
     - With the reset branches
   * - ``out_valid`` (budget 3.78 ns)
     - not timed
     - -2.09 ns
     - +0.24 ns
   * - ``out_frame``
     - not timed
     - -1.17 ns
     - +1.07 ns
   * - Worst clock-gate enable
     - not timed
     - -0.17 ns (``u_tree``)
     - +0.10 ns (``u_ring_fit``)
   * - ``ring_out_valid``, ``ring_out_data`` (27.78 ns)
     - not timed
     - +24.45 ns
     - +24.45 ns
   * - Worst recovery
     - +0.49 ns
     - +0.49 ns
     - +0.43 ns

The branches took 17 clear pins: the two east port flops, the state flops behind the gates of the
tree walk, ring fitter, spectral estimator and line search, and valid flags of the CORDIC, window and
ingress. After the stage's setup repair the worst setup slack was 0.00 ns, the gate of ``u_ring_fit``
+0.10 ns, ``out_valid`` +0.24 ns and the worst recovery +0.30 ns.

The later starts: the clock tree stage
--------------------------------------

The second start, from an empty folder at ``47e859f``, passed synthesis to scan stitching as above and
then sat in the clock tree stage, where ``flow/clock.tcl`` reads the constraints again so that the port
budgets count from the mean clock arrival. A stack trace showed the timer in ``Tag::to_string``, sorting
the pin names of the false path: written ``-from clk``, the exception rode on every clock path, and the
measurement of the mean arrival printed its 24,000 pins for each register. Two workarounds followed
(``cf87222`` and ``dbd5d9f``: the stage started from a copy of the placed SDC without the false path).
The first pattern matched nothing in the written SDC and the third start sat in the same read, and with
the second the fourth start, from the stages already done, routed the design (route 2,423 s at 12 threads, no antenna violation). A
mean clock arrival measured on its clock tree database after the constraints had been read had still
not returned after 10 minutes, so any check that measures clock arrivals after reading the SDC would
have hung the same way.

Commit ``d3015d1`` starts the false path at the synchronizer's second flop, ``u_core_reset.held``,
where every such path starts in ``func``, and takes both workarounds out again. On the same clock tree
database the constraints then read in 19 s and the mean arrivals of ``ring_clk`` and ``clk`` took 7.5 s
and 2.1 s. The false path still covers the same 3,061 paths on the global placement
(``ci-clear-exception``), and the command's early run finds it matching paths (4,318 endpoints
excepted) where the ``-from clk`` form read as matching none.

Not judged
----------

No database of this run reached the sign-off command or the own checks: the fourth start's routed
database was made under the ``-from clk`` constraints and was not judged. The figures above are the
flow's own timing at placement, with ideal clocks and estimated parasitics.
