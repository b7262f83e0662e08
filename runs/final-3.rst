final-3: shift mode, port buffers and antennas to GDS
=====================================================

The floorplan of route-2 and the flow of cts-3, from synthesis to GDS and
picture in ``build/flow``, took 2 minutes 23 seconds on 8 cores with
``ROUTE_OVERFLOW_ALLOWED=10``. It is no hand-off, since global route left 8
edges over capacity (route-3).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-2
     - final-3
   * - global-route overflow (edges)
     - 10
     - 8
   * - setup WNS at ss after the ECO, func (ns)
     - 0.29
     - 0.24
   * - hold WNS at ff after the ECO, func / shift (ns)
     - 0.10 / not timed
     - 0.12 / 0.11
   * - hold WNS at ss after the ECO, shift (ns)
     - not timed
     - 0.45
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - hold buffers added by the ECO
     - 975
     - 1,383
   * - clk_core skew / insertion at ss (ns)
     - 0.553 / 5.301
     - 0.577 / 5.218
   * - clk_core skew / insertion at tt (ns)
     - 0.426 / 2.961
     - 0.405 / 2.961
   * - clk_core skew / insertion at ff (ns)
     - 0.281 / 1.943
     - 0.258 / 1.938
   * - design area (µm², macros included)
     - 2,939,838
     - 2,943,986

``clk_apb`` and ``clk_sleep`` keep their functional insertion, 1.385 and
2.352 ns at ss, since the delay cells of cts-3 lie on the test clock only.
The clock report still fails at ss on the insertion of ``clk_core``:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14336  0.577    0.600  5.218  3.500  miss
   clock ss_100C_1v60   clk_apb      256  0.013    0.800  1.385  4.000  pass
   clock ss_100C_1v60   clk_sleep    368  0.025    0.800  2.352  4.000  pass

Global route after the tree reports a hold WNS of -0.00 ns at the fast scene
(TNS -0.01 ns), which the ECO repairs on the extracted wires. Sign-off of this
layout is in signoff-3.
