route-5: overflow at global route after the clock changes
=========================================================

Release 1.0 was routed with 14 gcell edges over capacity at seed 9 of a
setting that gave 14 to 42 over ten seeds (``runs/route-4.rst``). Every
trial below ran placement, the clock tree and global route with the flow's
layer adjustments (met1 0.2, met2 0.3, met3 0.1, met4 0.1) and was judged
there; nothing was routed in detail except the builds named in
``runs/cts-5.rst``.

Where the edges lie
-------------------

The edges gathered at the south end of the west gap's middle segment, in the
gcell row just below ``u_cap1`` (y 545 to 552 µm, x 690 to 766 µm), in the
gcell column beside ``u_lane[2]`` and ``u_lane[3]`` where the east column's
edge leaves 4.1 µm of a gcell free (capacity 9 against 17), and on some
seeds in the pin ring beside the outer columns' middle macros. Of the 273
nets that cross y 548 µm between x 695 and 800 µm (seed 9, trial c6), 79
join cells in the south channel's west arm to cells in the strip of the
west gap beside ``u_cap1`` and 58 join that strip to the crossing. The strip
holds the matched filter's datapath (290 full adders) and part of lane 0's
history. The east pin ring carried the ties of ``u_lane[2]``'s port-1 pins
from cells placed 250 µm away, and repair buffers between the east ends of
both channels.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over, by seed
   * - c3b
     - clock changes of cts-5, met4 stripes every 27.9 µm centred in the gaps
     - 36, 45, 25 (seeds 9, 1, 2)
   * - x1, bflush
     - c3b with mux2_8
     - 31, 68, 29
   * - balign
     - columns on the 6.9 µm gcell grid (gaps 96.6 µm)
     - 96, 31, 62; most in the pin ring
   * - c4
     - stripes at twice the pitch
     - 16, 44, 53
   * - c5
     - a sleep gate for each lane
     - 17, 20, 16
   * - c6
     - c5 with met4 pairs 6.9 µm apart, one pair in the middle of each gap,
       71.1 µm pair pitch
     - 14, 18, 11, 10 (seeds 9, 1, 2, 3)
   * - c6, router
     - c6 routed again with 300 rounds, and without timing
     - 14, 18, 11, 10; 12, 19, 8, 8
   * - c7
     - c6 with the gap strips beside the centre slot held to 15%
     - 771, 1,868, 26, 969
   * - x6, g1 to g4
     - c6 with the root registers left where the placer puts them
     - 8, 11, 22, 9, 18 (seeds 9, 1, 2, 3, 4)

What was kept
-------------

The stripe pairs and the sleep gate for each lane, at seed 1 (11 edges, the
shortest clock tree). The range over five seeds fell from 14 to 42 to 8 to
22, but no seed reached 0, so ``make signoff`` still stops at global route
and the release was routed with ``ROUTE_OVERFLOW_ALLOWED=11``. Detailed
routing is clean. Aligning the columns to the gcell grid and holding the
gap strips were dropped. Turning lane 4 toward the south-east crossing was
reviewed before any run and not made (``doc/design_review.rst``, V1 to V4).
What remains is one to two tracks at the west gap's entry beside ``u_cap1``:
removing it needs the filter's datapath out of the gap strip without moving
the rest of the lane and filter logic into the crossings, which every held
region so far has done.
