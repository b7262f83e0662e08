route-trials-9: lane fences, a local tap pairing and the capture words of u_cap2
=================================================================================

Release 1.1 (commit 20d1468, run final-10) was routed with 8 gcell edges over
capacity, and the release setting gives 8, 9, 6, 23, 7 and 7 over placer
seeds 1 to 6 (``runs/route-7.rst``). Every trial below ran in a separate
checkout from synthesis, the floorplan or the scan stage through placement,
the clock tree and global route, with the flow's layer adjustments and four
threads, and was judged there. Nothing was routed in detail, and no trial
was kept.

Where the demand comes from
---------------------------

On final-10, 205 nets have a met2 or met4 wire across y = 552 µm between
x 690 and 800 µm, the south mouth of the west gap beside ``u_cap1``. Traced
through buffers to their drivers and loads:

.. list-table::
   :header-rows: 1

   * - Nets across the cut
     - Count
   * - unnamed logic to unnamed logic, nearly all lane 4's tap selectors
       (``a22o`` cells beside its history registers in the south channel's
       west arm and the gap south of it) feeding its multipliers at the
       corner, x 723 to 860 µm, y 538 to 601 µm
     - 74
   * - lane 4's named registers
     - 22
   * - ``u_cap2``'s read data to the capture read multiplexer in the arm
     - 23
   * - the intake's write data and control to ``u_cap2``
     - 22
   * - the matched filter's registers
     - 20
   * - address and control into ``u_cap0`` and ``u_cap1`` from the gap
     - 12
   * - ports (test, scan, reset, clocks, ``fe_valid``), clock controller and
       the rest
     - 32

Each lane multiplier took one pair of history taps in the first cycle of a
hypothesis and a pair about 85 entries further down in the second, so the
multipliers stood between the two halves of the history. Lane 4's history
lay in the south channel's west arm and the gap south of it, and its other
half in the centre, so the multipliers landed on ``u_cap1``'s south-east
corner and their taps crossed it. Only 13 nets cross both ends of the gap
beside ``u_cap1``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against release 1.1
     - Edges over, by seed
     - Latest ``clk_core`` sink at the tree stage, ss (ns)
   * - release
     - none
     - 8, 9, 6, 23, 7, 7 (seeds 1 to 6)
     - 3.21 (seed 1)
   * - L1
     - regions during global placement only: lane 4 and the intake in the
       south channel west of the east gap and the gap south of it, lane 0 and
       the APB unit in the north channel and the gap north of it
     - 8, 387, 205
     - 3.28 to 3.36
   * - L2, L3
     - L1 with lanes only; L1 with the filter in the south region
     - 1,012; 1,321 (seed 1)
     - 3.39; 3.41
   * - L4, L5, L8
     - L1 with the north region without the gap's arm, without the gap, and
       lane 0 alone in the north channel
     - 326; 102; 27 (seed 1)
     - 3.38; 3.48; 3.38
   * - L6
     - the south region of L1 alone
     - 58, 271, 62
     - 3.31 to 3.39
   * - P0
     - each multiplier's two pairs share a tap (first form, half-dependent
       signs); die 3,475,996 µm², over the limit
     - 3, 2, 0, 5, 3, 4
     - 3.14 to 3.32
   * - P1
     - P0 with ``u_cap2``'s older write sample from a copy register of its
       own; die 3,476,697 µm²
     - 3, 1, 3, 0, 2, 1
     - 3.21 to 3.33
   * - P2
     - P1 with ``u_cap2``'s read word held beside it and sent across the gap
       in two 16-bit halves; die 3,480,791 µm²
     - 3, 5, 5, 2 (seeds 1, 2, 3, 5)
     - 3.15 to 3.32
   * - Q0
     - P0 with routes looked at from an overflow of 0.225
     - 4, 5, 3, 4 (seeds 1, 4, 5, 6)
     - 3.15 to 3.25
   * - B1, B3
     - P1 with the last 100 µm of the south channel's west arm held to 40%;
       B3 also a 40 x 45 µm box at ``u_cap1``'s south-east corner at 10%
     - 1, 4, 1, 0, 0, 1, 3, 2, 3 (seeds 1 to 9); 3, 1, 2, 1
     - 3.13 to 3.32; 3.20 to 3.28
   * - R
     - second pairing form (signs the same in both halves), the copy register
       and the split read word, on the release's outline: the die held to
       the limit at 2,273.32 x 1,522.00 µm (3,459,993 µm²), starting
       utilization 45.4%
     - 0, 7, 9, 4, 2, 2
     - 3.21 to 3.32
   * - R4
     - the second pairing form alone, on the outline of R
     - 4, 5, 7, 6
     - 3.23 to 3.39
   * - RB
     - R with the arm held as in B1
     - 15, 3, 2, 7
     - 3.26 to 3.40
   * - G1
     - release netlist, middle row one grid step higher (south channel
       121.66 µm, north 114.76 µm)
     - 11, 6, 13, 6
     - 3.21 to 3.32
   * - H1
     - R with the middle row of G1
     - 8, 5, 11, 7
     - 3.20 to 3.30

The floorplan follows the synthesized cell area, so the netlists of P0 to P2,
which carry 7,700 to 9,900 µm² more cells, drew a die 16,000 to 21,000 µm²
over the locked limit, with gaps 3.2 to 3.7 µm wider and both channels
121.66 µm tall. A review before the floorplan change found this (row AC1 of
``doc/design_review.rst``), and R reran the same changes on the release's
outline.

What the trials showed
----------------------

- Regions for whole lanes in global placement push every other cell out of
  their boxes. The intake, the capture logic and the repair buffers then
  crowd the crossings, and the counts rose to the hundreds.
- A local tap pairing takes lane 4's taps off the corner: with it, the last
  edges at the corner carry the matched filter, ``u_cap2``'s words and lane
  4's local multiplier cells. On the release's outline the counts fell from
  a total of 60 over six seeds to 24, but seeds 2 and 3 still left 7 and 9,
  in the south channel's west arm and at the north-east crossing. The
  pairing alone (R4) gave 4, 5, 7 and 6 over seeds 1 to 4.
- Most of the gain of P0 to P2 came from their larger die. Half a percent more
  area, spent as 3.5 µm on each gap and 6.9 µm on the south channel, took the
  counts to 0 to 5. A taller south channel alone (G1) did not help, since the
  north channel lost the row.
- The new netlists are 2,900 to 4,800 µm² larger than the release's, so at
  the limit's die their starting utilization is 45.3 to 45.5%, where the
  plan holds 45.0 to 45.2%. Their trees' latest sinks came out 50 to 110 ps
  later than the release's on most seeds, which the insertion target's
  37 ps of spare cannot take. Most of the growth is the pairing's (R4's
  netlist alone is 3,300 µm² larger, with about 390 more ``a22o`` cells). The
  likely cause, read from the tap tables and not measured, is that in the
  release's order the selector of one multiplier's second operand equals
  that of its neighbour's first in four places, and the local pairing with
  equal signs in both halves keeps one of them.

Flow change
-----------

With no edge over capacity the router writes no congestion report, and the
flow stopped on opening it (seed 3 of P0). ``flow/route.tcl`` now reads the
Total row of the router's final congestion table, which must be zero exactly
when the report is missing. On final-10's tree it reads 9 tracks over on 8
edges and stops with no allowance; it passes with no report on a route without
overflow, and stops on a stale report and on a missing table.

What was not done
-----------------

No trial was routed in detail or timed after the tree, and the pairing was
not checked for equivalence or run through the scan and gate-level benches.
The bench (12 runs, bit-exact against the model) passed on each RTL form and
failed on a flipped sum sign, a wrong load condition of the copy register and
swapped halves of the read word. The item stays open in ``signoff/pending``.
