route-4: the macro ring at the specification's outline
======================================================

The outline is now locked at the plan's formula (2,248.48 x 1,496.00 µm core,
3,457,265 µm² die), and global route must leave no overflow before detailed
routing. The macros stand in a ring around a free centre slot with their
port-0 corners at the four crossings of gaps and channels (``doc/plan.rst``,
Floorplan). Each trial below ran floorplan, scan, placement, the clock tree
and global route with the layer adjustments of the flow (met1 0.2, met2 0.3,
met3 0.1, met4 0.1), and nothing was routed in detail. Runs r1 to r9 used
the RTL of 9b0dbe4, the later ones the RTL with the product registers
renamed and the sleep stop folded into the history gates, which placed
differently.

Cause
-----

The edges over capacity gathered where two or three macros' port-0 corners
meet the crossings, mostly at the west gap, and in the gaps north and south
of the centre, where the placer had spread lane logic between two macros'
side pins. Holding each lane's history in a box of the centre gathered the
rest of the lane logic in the channel arms and overflowed by thousands of
edges. The remaining edges of the best trials were one track over, in the
west gap's crossings and at the front-end pin mouth, where global route
took intake nets into the pin ring.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over
     - clk_core at the tree stage, ss (ns)
   * - r1
     - ring, 5 µm halos, placement not routability-driven
     - 277
     - 4.36 to 4.51
   * - r3c, r4
     - each lane's history in a box of the centre at 75%
     - 11,204 and 7,379
     - 3.68 to 3.80
   * - r5
     - r1, gaps north and south of the centre held to 30%
     - 635
     - 4.17 to 4.31
   * - r7
     - r1, routability-driven placement
     - 230
     - 4.44 to 4.56
   * - r6
     - r5 and r7 together
     - 40
     - 4.23 to 4.34
   * - r8
     - r6, crossings held to 50%, lane 4 turned to S
     - 2,115
     - 4.17 to 4.38
   * - r9
     - r6, lane 4 turned to S
     - 295
     - 4.23 to 4.40
   * - f1
     - r6 on the new RTL
     - 258
     - 3.89 to 4.02
   * - v2
     - f1, lanes 0 and 4 turned to the east gap
     - 500
     - 4.02 to 4.14
   * - v3
     - f1, only the inner 200 µm of each gap held, at 30%
     - 109
     - 3.89 to 4.00
   * - v4
     - v2 and v3 together
     - 479
     - 3.94 to 4.19
   * - v5
     - v3, lane 0 turned to FN
     - 156
     - 3.89 to 4.01
   * - v6
     - v3 at 15%
     - 74
     - 3.81 to 3.96
   * - v7
     - v6, lane 0 turned to FN
     - 75
     - 3.70 to 3.84
   * - v8
     - v6, the placer aims routes at 90% of capacity
     - 36
     - 3.96 to 4.07
   * - v9
     - v6, the placer judges routes with the router's layer adjustments
     - 64
     - 4.07 to 4.20
   * - v10
     - v8 and v9 together
     - 88
     - 3.92 to 4.13
