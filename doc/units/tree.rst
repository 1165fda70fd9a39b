Tree walk
=========

``amc_tree`` (instance ``u_tree``) walks the decision tree in ``u_tree.u_table`` over the feature vector
and reports the format and rate classes. The table is a single-port 64 x 64 macro behind ``amc_sram_1p``.
The walk reads one node per access, and the memory window uses the same macro while no walk runs. The
node format is the one given in the interface document, section Classification. The reference model is
``model/tree.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``start``
     - in
     - One-cycle pulse that begins a walk
   * - ``done``
     - out
     - Level. Low from the cycle after ``start`` until the results are valid, then high until the next
       ``start``
   * - ``loaded``
     - in
     - ``TABLE_LOADED``, read at ``start``
   * - ``features[447:0]``
     - in
     - Feature f in bits 32 f + 31 to 32 f, held still during the walk
   * - ``format[3:0]``, ``rate[3:0]``
     - out
     - Classes from the leaf, or ``CLASS_ERROR`` (0xF) for both
   * - ``error``
     - out
     - The walk ended without a leaf
   * - ``nodes[6:0]``
     - out
     - Nodes visited, 0 to 64
   * - ``win_en``, ``win_we``, ``win_addr[5:0]``, ``win_wdata[63:0]``
     - in
     - Window access to the table
   * - ``win_rdata[63:0]``
     - out
     - Table read register, valid two cycles after a read

Operation
---------

A walk starts at node 0. For an internal node the unit selects feature f = bits 62 to 58 and compares it
unsigned with the threshold in bits 31 to 0. When the feature is below the threshold, the next node is
bits 45 to 40, and otherwise bits 37 to 32. A leaf (bit 63 set) ends the walk with the rate class from
bits 7 to 4 and the format class from bits 3 to 0.

A walk ends with both classes 0xF and ``error`` set when:

- ``loaded`` is 0 at ``start`` (no node is read and ``nodes`` is 0),
- a node names a feature above 13 (that node counts as visited), or
- the 64th node visited is not a leaf, so the walk would need a 65th (``nodes`` is 64).

A loop in the table is therefore caught by the node limit.

Each node takes four cycles. The address is registered in the first, and the macro answers into its read
register in the second. In the third the threshold is compared with all 14 feature words at once, and the
14 results are registered with the leaf bit, the check on the feature index, both next-node addresses and
the classes. In the fourth the feature index selects one result bit and the next address is formed, so the
index never drives a 32-bit multiplexer ahead of the compare. The decode had a single cycle until the
routed design missed setup by 0.141 ns on the path from the read register into ``walk_addr`` (run
signoff-03). ``nodes`` counts during the walk and keeps its final value until the next ``start``.
``format``, ``rate`` and ``error`` change only when the walk ends.

Cycles
------

A walk over d nodes takes 4 d + 2 cycles from ``start`` to ``done``, so 258 at most (64 nodes), and 2
cycles when ``loaded`` is 0. A typical tree of depth 4 takes 18 cycles. The unit testbench run by
``tests/unit/run_post.sh`` checks this count on every walk.

Window and walk
---------------

The table's enable is the walk's read enable or ``win_en``. During a walk read the walk's address is
used and the write enable is held low, so a window access in the same cycle is lost. The sequencer only
opens the window while the core is idle, so the two never meet in normal operation. ``win_rdata`` is the
table's read register for both users.

The walk's enable and address sit on the free-running clock with a synchronous reset, and the window
inputs must come from flops of the same kind (the sequencer's do). The table's enables therefore change only on
clock edges, even when a core reset is asserted, and the table keeps its contents through a core reset.
The rest of the unit has its own clock gate, enabled by ``start`` or a walk in progress, and its results
reset to zero.

Verification
------------

The unit testbench (``tb/unit/tree_tb.sv``) runs the table on the kit's behavioural macro model. For each
of 30 cases it writes the whole table through the window, then walks it, compares the four results with
the model and checks the walk's cycle count above. The cases are an example tree on six feature
vectors, a walk with ``loaded`` 0, a two-node loop, a node that points to itself, feature indices 14, 15
and 31, a chain that reaches a leaf on the 64th node, the same chain without the leaf, thresholds at 0,
0x7FFFFFFF, 0x80000000 and 0xFFFFFFFF, and twelve random trees. After the first walk the testbench reads
all 64 nodes back through the window, then resets the core in the middle of a walk and reads them back
again. Run against the earlier decode of three cycles a node, the cycle check fails on all 30 walks that
read a node.
