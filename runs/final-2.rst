final-2: revised floorplan to GDS
=================================

The floorplan of route-2 (554 rows, first placement with pins, annealed
detailed placement) and the tree of cts-2, taken through detailed route, ECO, stream and picture with
``ROUTE_OVERFLOW_ALLOWED=10``. It shows what the revision gives after
routing. It is no hand-off, since global route left 10 edges over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - core (µm)
     - 2,279.30 x 1,520.48
     - 2,252.62 x 1,506.88
   * - die (µm)
     - 2,304.14 x 1,551.52
     - 2,277.46 x 1,537.92
   * - starting utilization
     - 41.2 %
     - 43.8 %
   * - global-route overflow (edges)
     - 311
     - 10
   * - setup WNS at ss after the ECO (ns)
     - 0.25
     - 0.29
   * - hold WNS at ff after the ECO (ns)
     - 0.09
     - 0.10
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - hold buffers added by the ECO
     - 677
     - 975
   * - clk_core skew / insertion at ss (ns)
     - 0.269 / 5.167
     - 0.553 / 5.301
   * - clk_core skew / insertion at tt (ns)
     - 0.204 / 2.873
     - 0.426 / 2.961
   * - clk_core skew / insertion at ff (ns)
     - 0.140 / 1.886
     - 0.281 / 1.943
   * - design area (µm², macros included)
     - 2,942,739
     - 2,939,838

The clock figures of both columns come from the corrected clock report
(cts-2). ``clk_apb`` and ``clk_sleep`` meet 0.8 and 4.0 ns at every corner,
0.015 / 1.384 ns and 0.030 / 2.365 ns at ss. ``clk_core`` misses 3.5 ns of
insertion at ss by 1.8 ns, as it did before, and its skew at ss is within
50 ps of the limit.

.. code-block:: text

   clock ss_100C_1v60   clk_core   14336  0.553    0.600  5.301  3.500  miss
   clock ss_100C_1v60   clk_apb      256  0.015    0.800  1.384  4.000  pass
   clock ss_100C_1v60   clk_sleep    368  0.030    0.800  2.365  4.000  pass

The routed tree is 0.6 ns later than the estimates of the tree stage (4.57
to 4.67 ns) and five times as skewed. The latest sink is ``u_lane[1]``'s
SRAM clock pin at 5.30 ns, the earliest a register on the ungated root at
4.75 ns, and the history registers of lane 0 arrive 0.4 ns before those of
lanes 1 and 4, whose clock nets cross the crowded east channels. Hold repair
on the extracted routes added 975 buffers. An earlier trial of the floorplan
with 58 edges over capacity lost setup in that repair (-0.23 ns on
``u_lane[1]``'s products).

Not checked: sign-off, DRC and LVS of the GDS, the views, and the shift and
sleep modes on this layout.
