route-trials-11: the gaps' met4 pairs cut, and three floorplan changes reviewed and not made
==========================================================================================

Release 1.1 (commit 20d1468, run final-10) was routed with 8 gcell edges over
capacity, and its setting gives 8, 9, 6, 23, 7 and 7 over placer seeds 1 to 6
(``runs/route-7.rst``). One trial ran in a separate checkout from the
release's synthesis through the floorplan, placement, the clock tree and
global route, with the flow's layer adjustments and four threads, and was
judged there. Three further changes were reviewed before any run and not
made. Nothing was kept.

Gap pairs cut
-------------

Each gap holds one met4 pair from the core's bottom edge to its top, and the
pair and its via stacks take about six of the vertical tracks in the two
gcell columns it stands in: at y = 552 µm on final-10 those two columns carry
10 and 11 nets, and their neighbours 16 and 17. Only the
gap segments between two macros, in the bottom and top rows, need the pair:
their rows reach no other stripe. In the channels and beside the centre slot
the rows continue east to the next pair, 71 µm away. Trial PG cut both gaps'
pairs from 12 µm above the bottom row's macros to 12 µm below the top row's,
by a met4 obstruction over each gap while the grid was built. The
obstruction ended 12 µm inside the channels because, cut at the macros'
edges, the rows of the first few microns above the bottom macros kept no
stripe and the grid generator stopped on them.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release (edges over)
     - PG (edges over)
     - PG, where
     - PG latest ``clk_core`` sink at the tree stage, ss (ns)
   * - 1
     - 8
     - 21
     - 12 east pin ring, 6 west gap south, 2 west gap north, 1 east gap
     - 3.411
   * - 2
     - 9
     - 18
     - 10 east pin ring, 4 west gap south, 2 west gap north, 2 east gap
     - 3.329
   * - 3
     - 6
     - 3
     - 2 west gap south, 1 west gap north
     - 3.336
   * - 4
     - 23
     - 15
     - 12 east pin ring, 2 west gap south, 1 east gap
     - 3.318

The corner beside ``u_cap1`` kept two to six edges on every seed. On three
seeds of four a new run of 10 to 12 edges appeared in the east pin ring
beside ``u_lane[2]`` (x 2,263 µm, y 890 to 966 µm, 25 nets on 23 tracks),
where no release seed overflows. Every tree ended 0.10 to 0.20 ns later
than the release's at seed 1 (3.213 ns), against 37 ps of insertion spare.
The trial was not kept. A change of the power grid is reviewed before its
first run, and this one ran without a review. No review was made
afterwards, since the trial was dropped.

Test pins at the east gap
-------------------------

The change moves ``clk_core``, ``clk_scan``, ``rst_core_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` from the west gap's south mouth to
the east gap's, with the test mux and the root gates beside the clock pin.
The core clock's sinks centre 387 µm from the west mouth and 394 µm from the
east one, and the east mouth carries 174 nets against 208. A review made
before any run (``doc/design_review.rst``, rows AE1 to AE4) counted on
final-10 which nets of the five columns beside ``u_cap1``'s corner would
leave with the pins: three root trunks and one scan input, of 88 nets on
about 83 tracks. The other clock nets there are branches and leaves whose
sinks lie on both sides of the corner. The move would also leave five of the
eight edges over untouched and change the block's abstract for the
integrator. It was not made.

Middle column one gcell east
----------------------------

The change moves the middle column 6.9 µm east, so that the west gap grows
to 106.26 µm and the east gap shrinks to 92.00 µm. The aim was more tracks
at the west gap's mouths. The review (rows AF1 to AF5) showed that the
mouths beside ``u_cap1`` gain nothing, because the centre slot is free:
the cuts at y = 552 and 966 µm already run open from ``u_cap1`` to
``u_lane[2]``, and the gcell columns from x 773 to 869 µm carry 4 to 13
nets each, about half their tracks. Of the 88 nets on the five columns beside the corner, 70 have
every pin west of x 760 µm. The move would widen only the gap segments
beside ``u_lane[4]`` and ``u_lane[0]``. It was not made.

A corridor beside the west edge
-------------------------------

Of the nets that cross the two corners of ``u_cap1``, 47 at the south-east
corner and 61 at the north-east one reach a cell of ``u_cap2``, its macro or
its read registers. The change moves ``u_cap1`` 34.5 µm east, with no rows
in the 34.5 µm it leaves beside the core's west edge, and turns ``u_cap2``
to R0, so that its port-0 pins face that corridor and ``u_cap2``'s words
could run there from the intake and to the filter. The floorplan stage was
built once in the trial checkout to check the geometry (rows and taps
removed from the corridor); nothing was placed. The review (rows AG1 to
AG5) found the corridor itself wide enough and the words shorter through
it, but the move takes 34.5 µm from both corners, where the other 164 nets
at the south-east corner stay and would need 104 to 112% of the tracks
left. ``u_cap2``'s address, select, write enable and clock come from
registers shared by the three capture macros in the gap, so they would
still cross the north-east corner and then run about 700 µm further. The
change was not made.

What the reviews showed
-----------------------

- The five columns beside ``u_cap1``'s south-east corner carry the corner's
  own nets: lane 4's tap selectors and products, ``u_cap2``'s read word on
  its repeaters, the intake's write words, the capture macros' port-0 pins
  and clock branches whose sinks lie on both sides of the corner. Moving
  the root or widening a gap leaves them in place.
- The review of the pin move found that the floorplan check held the test
  ports only to the south edge. The check now holds them to
  ``clk_core``'s mouth (row AE4).
- The integration notes gave the two south mouths as equally near the core
  clock's sinks within 2%. On final-10 they are 2.7% apart, and the notes
  now say 3% (row AF5).

What was not done
-----------------

PG ran at four seeds and was judged at global route only. It was not timed
after the tree or routed in detail. None of the three reviewed changes was
placed or routed. The item stays open in ``signoff/pending``.
