route-trials-8: macro swaps, a filter region and shift segments
===============================================================

Release 1.1 (commit 20d1468, run final-10) was routed with 8 gcell edges over
capacity, and the release setting gives 8, 9, 6, 23, 7 and 7 over placer
seeds 1 to 6 (``runs/route-7.rst``). Seeds 2 to 5 were run again from the
release's synthesis and floorplan and gave 9, 6, 23 and 7, so the counts
repeat exactly at four threads. Every trial below ran from the floorplan or
the scan stage through placement, the clock tree and global route in a
separate checkout, with the flow's layer adjustments and four threads, and
was judged there. Nothing was routed in detail.

Where the demand comes from
---------------------------

On final-10, 208 nets cross y = 552 µm between x 695 and 800 µm, the south
mouth of the west gap beside ``u_cap1``. Those columns carry about 209 tracks
of about 226. The centre slot's columns further east carry fewer than 10 of
17 each, but only 40 of the 208 nets have a pin east of x = 800 µm:

.. list-table::
   :header-rows: 1

   * - Nets across the cut
     - Count
   * - all pins between x 695 and 800 µm (cells in the gap on both sides)
     - 78
   * - a pin west of x = 695 µm (the west arms or the capture macros) and
       none east of x = 800 µm
     - 90
   * - a pin east of x = 800 µm
     - 40

Of the 104 nets on the five columns beside the corner, traced through
buffers to their drivers, 36 come from unnamed logic, 15 from ``u_cap2``'s
read registers, 11 from the intake (``u_cap2``'s write data and control),
12 from the filter's window, 15 from lane registers (14 of them lane 4's),
11 from clock buffers
and 4 from scan ports. The gap beside ``u_cap1`` is full of its own cells'
nets, so the flow cannot spread east without leaving the gap.

The margin is small and local. Global route on final-10's tree with other
met2 and met4 adjustments:

.. list-table::
   :header-rows: 1

   * - met2, met4 adjustment
     - Edges over
   * - 0.25, 0.1
     - 4 (both ends of the gap beside ``u_cap1``)
   * - 0.3, 0.1 (the flow's)
     - 8
   * - 0.35, 0.15
     - 32
   * - 0.4, 0.2
     - 39

This was a measurement only. The flow's adjustments were not changed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.1
     - Edges over, by seed
     - Latest ``clk_core`` sink at the tree stage, ss (ns)
   * - A1, C1
     - ``u_cap1`` in the centre slot (R0), the west column's middle slot
       free; C1 also turns ``u_lane[2]`` to R0 (review rows AA1 to AA9)
     - 24; 45 (seed 1)
     - 3.27; 3.28
   * - E
     - ``u_cap2`` and lane 0's macro swapped, each slot keeping its
       orientation (review rows AB1 to AB7)
     - 38, 17, 22
     - 3.27 to 3.29
   * - fd
     - the filter's and intake's registers and their logic cones (3,458
       cells, 49,665 µm²) held to a region of 250 x 300 µm in the centre
       slot during global placement
     - 104, 19, 56 (seeds 1, 2, 4)
     - 3.36 to 3.43
   * - d65
     - placement density 0.65
     - 17, 7, 7
     - 3.20 to 3.28
   * - h
     - each lane's history stages 1 to 171 left without a scan input, the
       history's shift registers serving as chain segments
     - 12, 11, 44
     - 3.18 to 3.21
   * - hx
     - h with placement density 0.68
     - 64, 62, 113
     - 3.18 (seed 1)
   * - hs
     - h with the west gap's strip beside ``u_cap1`` (x 700.6 to 789.8 µm,
       y 555.3 to 961.8 µm) held to 15% during global placement
     - 17, 8, 6
     - 3.18 to 3.28
   * - hse
     - hs with the mirror strip beside ``u_lane[2]`` held too
     - 13, 27, 2
     - 3.13 to 3.21
   * - hsg
     - hse with the gap segments north and south of the arms' blockages held
       to 15% as well
     - 9, 2, 12
     - 3.13 to 3.19

A first run of fd with a region of 150 x 200 µm stopped in global
placement (GPL-0301, the region 168% full). Register spreading in timing-driven
placement was also switched off. At seed 1 the placement came out identical
to the release's, and seeds 2 and 3 gave the release's counts, so the option
does nothing on this design. Trial h
with a placement density of 0.50 gave the same counts as h. The placer
raised the density to 0.56, the uniform density of its smaller cells.

What the trials showed
----------------------

- Filling the centre slot sends its north-south traffic (727 nets of
  final-10) to the east gap and the crossings. Both variants ran over there
  and at both ends of the gap beside ``u_cap1``, as row AA2 predicted.
- The swap of ``u_cap2`` and lane 0 kept every length the same, because the
  ring is symmetric about the west gap. It moved the overflow into the
  north-west crossing and the east gap's south end. The edges beside
  ``u_cap1``'s south-east corner stayed.
- The filter region took the capture read data and write words out of the
  gap, but their horizontal runs along the south channel's west arm then
  overflowed it.
- History stages without scan inputs cut the cell area by about 66,000 µm²
  and the core's placed density from 61.9% to 55.3%. The placer then spreads
  at a uniform 0.56 in place of 0.63, and the gap beside ``u_cap1`` still ran
  over at both ends. Seed 3 put 37 edges at the north-west crossing. A
  higher density packed the crossings. The trial's chains were also
  incomplete after placement: buffers that placement put between history
  stages ended the segment walk, and 4,888 stages fell out of the chains. That
  fault did not bear on the routing figures, and the trial code was not kept.

- The area that the shift segments free lets the strip beside ``u_cap1`` be
  held nearly empty, which the release's cells could not afford (trial c7 of
  ``runs/route-5.rst`` overflowed in the thousands). Its south-east corner
  then kept one or two edges a seed. The overflow moved to the west gap's
  north mouth, where lane 0's datapath filled the gap's north segment (seed 2
  of hse: 15 edges), to the west pin ring (seed 1 of hse: 10 edges), to the
  south channel's west arm, which rose to 67.5%, and to the east gap's south
  end. Holding each of these in turn moved the edges to the next, and no
  setting was better than the release on all three seeds.

Nothing was kept. Every trial left edges at one or both ends of the west gap
beside ``u_cap1``, or in the arm just west of its south end, and most were
worse than the release. The item stays open
in ``signoff/pending``.
