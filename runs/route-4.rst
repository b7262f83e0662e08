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
   * - f3a, f3b, f3c
     - f1 with the clock pin in the west gap's mouth and the north channel
       one grid step taller, whole gaps held to 15%, seeds 1 to 3
     - 1,295, 26 and 39
     - 3.75 to 4.20
   * - f3d
     - the same with only the inner 200 µm held
     - 109
     - 3.91 to 4.03
   * - f4a to f4d
     - f3a to f3d with the met4 pairs at 54.28 µm in place of 27.14 µm
     - 2,059, 39, 13 and 42
     - 3.75 to 4.25
   * - h1 to h5
     - f4d, 30 µm around each crossing corner held to 20%, four seeds
     - 56, 59, 17 and 28
     - 3.72 to 4.17
   * - g1 to g10
     - f4d over ten seeds of the placer
     - 42, 36, 18, 36, 20, 39, 30, 17, 14 and 17
     - 3.71 to 4.10
   * - s10, s20
     - f4d with the middle column 10 or 20 µm east, seeds 1, 8 and 9
     - 18, 34, 13 and 11, 34, 29
     - 3.73 to 4.26

What was kept
-------------

The release takes f4d with seed 9: the inner 200 µm of each gap held to
15%, the placer aiming routes at 90% of capacity, met4 pairs every 54.28 µm,
the north channel the taller one and ``clk_core`` in the west gap's mouth.
The spread over seeds is wide (14 to 42 edges for one setting, and 13 to
2,059 between settings with whole gaps held), so settings were compared over
several draws and no single count was taken as a gain. Holding the whole gaps
gave the lowest counts and the worst, and a fixed seed of that setting would
have hidden its tail.

What limits it
--------------

No trial reached 0. Every remaining edge is one to three tracks over, and
they gather in the gcells that hug the macro corners at the west gap's
crossings. Through those corners pass the capture macros' shared write bus
(the same data, address and mask to all three macros, from the intake in the
south channel to ``u_cap2`` in the north), the read data of ``u_cap2`` and
the logic of ``u_lane[4]``. The gcells next to a macro corner lose capacity
to the macro and to the halo, and a wire that turns there cannot go round.
Removing them needs room at the crossings that the outline does not leave,
or a write path that does not run past all three macros.

