route-6: overflow at the middle row's corners
=============================================

Release 1.1 was routed with 11 gcell edges over capacity at placer seed 1 of
a setting that gave 8 to 22 over seeds 1 to 4 and 9 (``runs/route-5.rst``).
The trials below looked for a setting with no edge over on every seed. Each
ran placement, the clock tree and global route with the flow's layer
adjustments and was judged there. None reached zero on any three seeds, so
the item stays open.

Where the edges lie
-------------------

On every trial the edges gather at the corners of the middle row's macros,
where the channels' nets turn into the gaps: beside ``u_cap1``'s south-east
corner (x 690 to 731 µm, y 545 to 559 µm), beside its north-east corner, beside
``u_lane[2]``'s west edge (x 1,552 to 1,580 µm, including the 4.1 µm partial
gcell column of capacity 9) and, on some seeds, at ``u_lane[0]``'s corner and
in the pin ring. They are vertical edges, one or two tracks over a capacity
of 16 or 17.

The nets on the south-east corner's worst edge at seed 1 of trial pB join
the south channel's west arm (x 450 to 700 µm, y 518 to 545 µm) to the gap
strip beside ``u_cap1`` (x 701 to 731 µm) and to the north channel's west
arm: ``u_cap2``'s read data on its way to the capture read multiplexer in
the south channel, write data to ``u_cap2`` and ``u_cap1`` (``din0``), scan
connections of the read registers, and the repair buffers on them. Held
clear by soft blockages (trial pF), the corner's gcells kept only tap cells
and still ran over, so the demand is the flow through the corner, not the
cells in it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.1
     - Edges over, by seed
   * - rd, md
     - placement routability-driven in full, and also with its density cap
       at 0.85
     - 11, 22, 9 (seeds 1 to 3): the same placement as without
   * - pA
     - cells swell more steeply with congestion (coefficient 3)
     - 20 (seed 1)
   * - pB
     - the placer looks at routes from an overflow of 0.225 on, not 0.15,
       so it makes more rounds of room
     - 3, 4, 6, 7 (seeds 1 to 4)
   * - pC, pD, pE
     - pA with pB; routes looked at from 0.3; pB aiming at 85%
     - 8; 29, 6; 8
   * - pF
     - pB with soft blockages 35 x 40 µm at the four corners of the middle
       row's macros in the gaps
     - 7, 4, 1
   * - pG
     - pB with a tie cell for each constant input
     - 8, 6, 9, 9
   * - sw, swB
     - ``u_cap2`` and lane 4's macro swapped, so that all three captures
       face the south-west crossing (review rows W1 to W5); release setting
       and pB
     - 34, 3, 18; 33, 27, 25, most in the east pin ring and the east gap
   * - P1B, P2B
     - pB with both gaps' met4 pairs moved beside the middle column, and
       with the east pair alone (review rows X1 to X4)
     - 9, 9, 7; 14, 8, 8
   * - ct
     - release setting with the clock tree of ``runs/cts-6.rst``
     - 6, 21, 10
   * - bt
     - pB with the clock tree of ``runs/cts-6.rst``
     - 7, 7, 11 (seeds 2 to 4)
   * - far
     - ct with far registers moved to a nearer leaf (commit 5774a55)
     - 7 (seed 1)

What was kept
-------------

Nothing of the placement trials. pB gave the lowest counts on the release's
clock tree, but its placements deepen the latest branch of the core clock
(the tree's latest sink at 3.366 to 3.404 ns at seed 1 against 3.234 ns), and
with the new tree its counts (7, 7, 11) are no better than the release
setting's. The release setting at seed 1 leaves 6 edges over with the
trimmed tree and 7 once far registers move to a nearer leaf; the layouts of
commits 5774a55 and 60227bc were routed with ``ROUTE_OVERFLOW_ALLOWED=7``,
and detailed routing is clean. Three different attempts have now missed (more placement rounds, the
capture swap, the gap pairs' move), so the item stays open with
that figure. What it needs is less flow through the middle row's corners:
the three captures share two crossings, and the words of ``u_cap2`` must
pass the west gap beside ``u_cap1`` in both directions.
