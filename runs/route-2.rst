route-2: revised floorplan at global route
==========================================

The floorplan moves the free macro slot from the south-west to the
north-west corner. Lanes 0 and 1 stand in the north row at the east, the
capture macros in the middle row and lanes 2 to 4 in the south row. The APB
and demodulator pins spread over the 826 um of the north edge above the free
corner, where they had 150 um before. Column gaps are 60 um and the west
strip is at least a column gap wide. Each run below was judged at global
route on the same netlist, with the tree of its own run.

.. list-table::
   :header-rows: 1

   * - Outline and change
     - Channel B / A (um)
     - Edges over capacity
     - Where
   * - formula, 549 rows, lanes 3 and 4 padded
     - 163.1 / 80.6
     - 151
     - channel B
   * - formula, padding removed
     - 163.1 / 80.6
     - 65
     - channel B, mouth of A
   * - formula, split by the macros facing each channel
     - 183.8 / 59.9
     - 355
     - channel A
   * - formula, split 0.7 : 0.3
     - 176.9 / 66.8
     - 449
     - channel A
   * - formula, placement without -skip_routability
     - 163.1 / 80.6
     - 573
     - middle column gaps
   * - formula, SRAM nets weighted in the first placement
     - 163.1 / 80.6
     - 373
     - channel A
   * - 554 rows (+0.9 % area)
     - 176.9 / 80.4
     - 15
     - channel B, mouth of A
   * - 554 rows, mouth of A 200 um
     - 176.9 / 80.4
     - 11
     - scattered
   * - formula, mouth of A 200 um
     - 163.1 / 80.6
     - 328
     - channel A, east end
   * - 554 rows, mouth 200 um, tree of cts-2
     - 176.9 / 80.4
     - 58
     - channel B, middle gaps
   * - 554 rows, no soft blockages in the column gaps
     - 176.9 / 80.4
     - 1,170
     - middle column gaps
   * - 559 rows (+2.2 % area), tree of cts-2
     - 183.8 / 87.1
     - 205
     - channel B, over ``u_cap2``
   * - 554 rows, history fenced by its macro for the first placement
     - 176.9 / 80.4
     - 618
     - channels A and B, free corner
   * - 554 rows, first placement sees the pins
     - 176.9 / 80.4
     - 10
     - one full-adder array in channel B
   * - the same, full adders padded by a site
     - 176.9 / 80.4
     - 28
     - channel A
   * - the same, cells around the edges padded and legalized again
     - 176.9 / 80.4
     - 23
     - channel B
   * - 549 rows, first placement sees the pins
     - 163.1 / 80.6
     - 97
     - channel A
   * - 559 rows, first placement sees the pins
     - 183.8 / 87.1
     - 227
     - channel B, west strip
   * - 554 rows, first placement sees the pins, annealed detailed placement
     - 176.9 / 80.4
     - 10
     - the same array

The padding of lanes 3 and 4, which had spread them into the old free corner,
now pushed them north and was removed. Channel A needs about 80 um: below
that, the lanes that the placer puts in the free corner send their SRAM nets
along it and its horizontal layers overflow.

The result follows where the first placement of the scan stage puts each
lane's 2,064 history registers, since the chains stitched from it hold them
there in the real placement. That placement changes with every change of
outline, so the overflow does not fall steadily with area (559 rows came out
worse than 554). Weighting the nets into the SRAMs, in either placement, did
not bring a lane to its own macro: the history sits between the broadcast
and the products and is held by neither. Fencing each lane's history beside
its macro for the first placement did, but the real placement then pulled
lanes 0 and 2 to the west edge and overflowed all three regions.

The first placement used to float the pins (``-skip_io``), so the chains were
ordered for an arrangement that the real placement, with pins, did not want.
With the pins seen in both, 554 rows leave 10 edges, seven of them on the
full-adder array of ``u_lane[4]``'s products in channel B, each one track
over. Padding the full adders, or the cells around the edges after a first
route, moved the overflow elsewhere and was not kept. Annealing after
legalization (``improve_placement``) left the count at 10 and raised setup
slack at placement to 0.93 ns, so it stays.

No outline routed without overflow. The flow keeps 554 rows, the one step of
the row grid above the formula that gave the fewest edges, with the reason
printed by the floorplan script. Starting utilization is then 43.8 %, not
45 %.

From the route stage of final-2:

.. code-block:: text

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   route: 10 gcell edges over capacity, 10 allowed
   worst slack max 0.80
   worst slack min 0.00

The floorplan check now also holds the column gaps, the west strip and the
lanes' rows, and lets a north or south pin stand at a column gap. It passes on
the placed design. Run once on a copy with ``u_lane[4]``'s macro moved 20 µm
west, it exits 1:

.. code-block:: text

   MISS: the south row is not flush with the east core edge
   MISS: the south row has a gap of 40.0 um, not 60.0
   MISS: _31788_ stands in the halo of u_lane\[4\].u_ram.u_macro
