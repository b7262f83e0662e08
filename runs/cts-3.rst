cts-3: shift mode in the flow, and the tree of clk_core
=======================================================

Until now the flow timed and repaired the functional mode only. In shift mode
``clk_scan`` reaches all three domain trees through their test muxes, and
the APB and sleep trees are about 3 ns shorter than the core's at ss. On the
layout of the flow as committed, timed in shift mode with the flow's own
extraction:

.. code-block:: text

   shift_slow  apb_prdata[27] (output)   required 7.40  actual 4.54  slack -2.86 (VIOLATED)
   shift_fast  apb_prdata[23] (output)   required 2.56  actual 1.53  slack -1.03 (VIOLATED)

Cause and fix
-------------

We balance the test clock at the muxes instead of moving the functional
trees. After the tree is built, delay cells are put on the test input (A1) of
the APB and sleep muxes until the mean ``clk_scan`` arrival of each domain's
registers is within half a cell of the core's at ss. ``clkdlybuf4s50_2``
grows 2.69 times from ff to ss, against 2.7 for the core tree, so a chain
matched at ss also matches at ff. The tree builder had copied the sleep mux
seven times into the leaves of its tree, so the chain drives the A1 pins of
every copy. The functional clocks never pass these cells, and the functional
insertion of ``clk_apb`` and ``clk_sleep`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Mean clk_scan arrival (ns)
     - core
     - APB
     - sleep
   * - ss, tree stage, before the chains
     - 4.12
     - 1.84
     - 1.86
   * - ss, tree stage, 3 and 2 delay cells
     - 5.48
     - 5.54
     - 5.53
   * - ff, tree stage, 3 and 2 delay cells
     - 2.23
     - 2.25
     - 2.21
   * - ss, extracted after the ECO
     - 5.02
     - 5.32
     - 4.93
   * - ff, extracted after the ECO
     - 1.80
     - 1.95
     - 1.77

The scenes are now defined before the constraints are read. The port
budgets look for the mean clock arrival in the scenes that exist, so in a
fresh session (route, ECO) every port counted from an ideal clock, and in
shift mode the resets reached the reset synchronizers 6 ns early
(-6.15 ns of removal at the tree stage on the first try).

The tree, route and ECO stages read four scenes: ``slow`` and ``fast`` in
functional mode and ``shift_slow`` and ``shift_fast`` in shift mode, and one
``repair_timing -hold`` covers all four. ``repair_design -case_ports`` now
buffers the nets of ports under case analysis, which had left ``scan_en``
and ``test_mode`` with no tree. Every port has a buffer: ``buffer_ports``
put 108 on inputs and 103 on outputs, and ``test_mode``, ``scan_en``,
``scan_in*`` and ``clk_scan``, which it leaves out under case analysis, get
one each by ``insert_buffer``.

.. list-table::
   :header-rows: 1

   * - Worst slack after the ECO (ns)
     - Before
     - After
   * - func setup at ss
     - 0.29
     - 0.24
   * - func hold at ff
     - 0.10
     - 0.12
   * - shift hold at ss
     - -2.86
     - 0.45
   * - shift hold at ff
     - -1.03
     - 0.11
   * - hold buffers from the ECO
     - 975
     - 1,383

Tree of clk_core
----------------

Two more attempts at the insertion of ``clk_core``, each judged by the clock
report on the final DEF:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Setup WNS (ns)
     - Overflow (edges)
   * - as built by the flow
     - 5.218
     - 0.577
     - 0.24
     - 8
   * - trunk nets on met3 and met4
     - 5.187
     - 0.374
     - 0.08
     - 11
   * - history gate copied for 16 groups of 129 registers
     - 4.854
     - 0.542
     - 0.08
     - 20

With extracted wires the path to a history register of ``u_lane[1]`` is
eleven stages: the root buffer (0.43 ns), the test mux (0.44), the sleep gate
(0.37), two buffers whose wires of 0.2 pF cross the core (0.47 and 0.61), the
history gate (0.41) and four levels behind it (0.47 to 0.60). The copies of
the history gate each stood at the centre of their own 129 registers, which
took 0.36 ns off, but the wider enable and scan-enable nets cost setup slack
and routing, and the lanes' history still spans 400 um or more. Neither change
was kept. The target of 3.5 ns at ss stays missed by 1.7 ns. Reaching it
needs about four stages fewer, which only a floorplan that keeps each lane's
history beside the middle of the core would give.
