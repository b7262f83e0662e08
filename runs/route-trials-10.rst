route-trials-10: a pairing with fewer tap selectors, west-arm regions, a capture swap, lane 4 turned and the area of small RTL changes
======================================================================================================================================

Release 1.1 (commit 20d1468, run final-10) was routed with 8 gcell edges over
capacity, and its setting gives 8, 9, 6, 23, 7 and 7 over placer seeds 1 to 6
(``runs/route-7.rst``). Every trial below ran in a separate checkout from
synthesis, the floorplan or the scan stage through placement, the clock tree
and global route, with the flow's layer adjustments and four threads, and was
judged there. The release's scan stage, run again there at seed 1, gave the
release's 8 edges and its tree stage's latest sink (3.213 ns) exactly. Nothing
was routed in detail and no trial was kept.

Demand at the crossings
-----------------------

The nets that cross each gap's mouth beside the middle row on final-10 were
counted from its global route and traced through buffers to their drivers
and loads. The counts now stand in the plan (Floorplan, Routing at the
crossings): 208 and 181 nets at the west gap's south and north mouths, 174
and 130 at the east gap's, of which about 70 at each west mouth must cross
by the plan (``u_cap2``'s words, clock, reset, test and scan nets).

The five gcell columns beside ``u_cap1``'s south-east corner (x 696.9 to
731.4 µm at y = 552 µm) carry 88 nets:

.. list-table::
   :header-rows: 1

   * - Nets on the five columns
     - Count
   * - lane 4: tap selectors, multipliers, history and product registers
     - 24
   * - ``u_cap2``'s read word, on repeaters at x 704 to 718 µm
     - 12
   * - the intake's write word and control to ``u_cap2``, and two other
       intake nets
     - 10
   * - clock nets (the root's trunks and the capture, filter and lane 4
       branches)
     - 10
   * - the filter's window to its logic in the gap
     - 10
   * - ``u_cap0``'s address and control, from selectors beside ``u_cap1``'s
       pins
     - 11
   * - scan ports and ``scan_en``
     - 4
   * - other logic
     - 7

Placement by unit on final-10 (µm² of placed cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - All
     - South channel's west arm
     - Gap south of the crossing
     - North channel's west arm
   * - lane 4
     - 65,687
     - 30,738
     - 13,240
     - 0
   * - lane 0
     - 66,712
     - 0
     - 0
     - 35,832
   * - filter
     - 16,148
     - 1,222
     - 0
     - 0
   * - intake
     - 3,680
     - 2,242
     - 0
     - 0

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.1
     - Edges over, by seed
     - Latest ``clk_core`` sink at the tree stage, ss (ns)
   * - C3
     - each multiplier keeps the middle tap of two neighbouring pairs as its
       second operand, takes the pair below it in the first half of a
       hypothesis and the pair above it, operands swapped, in the second, so
       the five multipliers need five tap selectors where the release's need
       six; the imaginary sum of the second half changes sign in the
       accumulator. Synthesized 2,779 µm² larger, so the die was held to the
       limit (2,273.32 x 1,522.00 µm, starting utilization 45.21%)
     - 6, 2, 0 (seeds 1 to 3)
     - 3.27 to 3.40
   * - W1
     - a region for the intake, the filter and the logic of ``u_cap0`` and
       ``u_cap1`` with their logic cones (3,570 cells, 51,402 µm²) over the
       south channel's west arm during global placement, which keeps every
       other cell, lane 4's too, out of it
     - 554, 429 (seeds 1, 2)
     - 3.25 to 3.34
   * - W2
     - W1 with the registers alone (744 cells, 19,929 µm²)
     - 6,839, 4,962, 5,162
     - 3.23 to 3.36
   * - SW
     - ``u_cap2`` and lane 4's macro swapped, each slot keeping its
       orientation, so that all three captures face the south-west crossing
       (review rows W1 to W5; ``runs/route-6.rst`` ran it on an older
       setting)
     - 5, 3, 19, 15 (seeds 1 to 4; the release gives 8, 9, 6, 23)
     - 3.26 to 3.32
   * - HF
     - regions during global placement for lane 4's history registers
       alone: entries 0 to 85 in the south channel's west arm east of
       x = 300 µm, entries 86 to 171 in the channel's middle, so that the
       multipliers between the two halves stay south of the crossing
     - 534, 353 (seeds 1, 2)
     - 3.28 to 3.30
   * - NW
     - the nets driven by the history registers of lanes 0 and 4 (4,128
       nets) at four times the placer's weight, to hold each history
       together
     - 7, 7 (seeds 1, 2)
     - 3.29 to 3.31
   * - TL
     - lane 4's macro turned to S, so that its port-0 corner faces the
       south-east crossing beside lane 3's (review rows Z1 to Z17, which
       had held it back unrun)
     - 7, 9, 9, 5
     - 3.28 to 3.36

Three RTL forms of the pairing were synthesized, all with the same
function: C0 with the sums written half by half (4,253 µm² larger than the
release), C4 with the operands' roles exchanged (7,368 µm² larger), and C3,
whose two multipliers that change sign between the halves form one partial
sum (2,779 µm² larger). To split C0's growth, its tap change and its sums
were also synthesized each without the other, which is not the function:
1,555 and 4,251 µm² larger. The release's tap selectors and
sums with the same function also came out larger when written differently:
with the first half's four products summed in the reverse order, the
netlist grew by 3,431 µm². Tying each macro's ``clk1`` low (review row V5)
grew it by 2,625 µm². Synthesis is repeatable: comments, names and the order
of the terms of one sum changed nothing, while each of the two changes above
moved the cell mix all through the datapaths (about 130 to 160 full adders
went from ``fa_1`` to ``fa_2``, and hundreds of other cells changed). At the
release's netlist the die has 1,407 µm² of room under the limit,
about 630 µm² of cells.

What the trials showed
----------------------

- A pairing with one tap selector for each multiplier still leaves the products, taps
  and selectors of lane 4's multipliers on both sides of the corner, because
  the history itself lies on both sides. The counts (6, 2, 0) are close to
  those of the earlier pairing alone (``runs/route-trials-9.rst``, R4: 4,
  5, 7, 6), and at seed 1 its tree ended 0.19 ns later than the release's.
- The west arm cannot hold the filter. With its logic cones the region ran
  at 73% and overflowed in the arm itself (x 300 to 700 µm, y 400 to
  600 µm) and at the north-west crossing. With the registers alone, the
  cones left the arm, and the wires back to the registers overflowed by
  thousands of edges in and around it.
- With all three captures at the south-west crossing, no capture word
  crosses the west gap, but lane 4's logic then stands in both west arms
  (22,467 µm² in the north arm and 26,658 µm² in the south arm at seed 1,
  where lane 0 leaves the north arm), and the edges over moved to the east gap's
  north mouth beside ``u_lane[2]`` (on every seed) and to the east pin
  ring. Over seeds 1 to 4 the total is 42 against the release's 46.
- Held south of the crossing, lane 4's history kept every other cell out
  of its regions, and the edges over, hundreds of them,
  stood at the junction south of ``u_cap1`` and in the west pin ring beside
  it, where wires from the south arm went round the macro, as with the
  regions of ``runs/route-trials-9.rst``.
- Heavier history nets did not move the lanes: at seed 1 lane 4 kept
  31,252 µm² in the south channel's west arm and lane 0 37,752 µm² in the
  north channel's, and the counts barely changed.
- Turned to the south-east, lane 4's macro leaves its logic in the south
  channel's west arm (31,992 µm² there and 12,792 µm² in the gap south of
  it at seed 4, against 30,738 and 13,240 µm² on final-10). The lanes' logic
  does not follow their macros: on final-10 lane 1, whose macro is in the
  north-east slot, has 27,164 µm² in the south channel's east arm, lane 3
  (south-east slot) has 20,150 µm² in the channel's middle above lane 4's
  macro, and lane 2 has 51,187 µm² in the centre slot. A turn moves only a
  lane's RAM interface. The edges over then stand at three crossings in
  place of one, with no seed at zero and every tree 0.06 to 0.15 ns later
  than the release's at seed 1.
- Every RTL change synthesized here, the ``clk1`` tie-off included, grew
  the netlist by 1,500 to 7,400 µm², so whether the formula's die can take
  a change depends on where synthesis lands more than on the change's own
  size. The release's netlist stands low in that spread.

What was not done
-----------------

No trial was routed in detail or timed after the tree. C3 passed the bench
(18 items, bit-exact against the model), which failed 11 of its 18 items with the
second half's imaginary sum added in place of subtracted. No form was
checked for equivalence or run through the gate-level bench, and C0 and C4
were only synthesized. W1, W2, HF and NW were not run on more seeds
once their first seeds showed the direction. SW and TL were judged at global route only.
The floorplan check holds each macro to the plan's slot and orientation
(rows W5 and V6), so it would stop both; it was not run on them. The ``clk1`` tie-off was only
synthesized. The item stays open in ``signoff/pending``.
