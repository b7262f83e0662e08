route-3: overflow at global route
=================================

With port buffers, the ``scan_en`` tree and the shift-mode repair of cts-3,
global route leaves 8 gcell edges over the adjusted capacity, each by one
track, where route-2 left 10. Four lie on the datapath of ``u_lane[4]`` in
channel B (x 1325 to 1394 um), the others just below the pin edges of
``u_cap0`` and ``u_lane[0]`` and in channel A.

.. code-block:: text

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   route: 8 gcell edges over capacity, 10 allowed

Each trial below was judged at global route. The first group reran placement
and the tree, the second routed the same tree stage database again.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over capacity
     - Where
   * - none
     - 8
     - lane 4 datapath, pin edges of the middle and north rows
   * - placement with a site of padding on the right of every cell
     - 5
     - east edge of ``u_cap2``, die margin, pin edge of ``u_cap0``
   * - placement with a site of padding on both sides
     - 20
     - channel A at x 1090 um
   * - 40 um strips at 50 % density along every pin edge
     - 342
     - west strip and the column gaps, where the cells went
   * - the platform's technology and cell LEFs
     - 26
     - a column across channel B at x 376 um
   * - no timing in global route (``-critical_nets_percentage 0``)
     - 3
     - scattered
   * - met1 adjustment 0.15
     - 5
     - scattered
   * - met1 adjustment 0.15, no timing
     - 3
     - scattered
   * - met2 adjustment 0.25, no timing
     - 4
     - scattered
   * - met3 adjustment 0.05, no timing
     - 7
     - scattered
   * - cells within one gcell of each edge padded and legalized, five rounds
     - 8, 6, 6, 7, 9
     - moves with each round
   * - the same within two gcells
     - 8, 6, 10, 10, 19
     - moves with each round

No change reached 0. Every edge is one track over and has free tracks, and
the overflow moves with any change of placement, as it did in route-2. Where
the lane 4 datapath was relieved, the overflow reappeared at the pin edges
and beside the east edge of ``u_cap2``, where the die margin is 12.8 um and
the nets to that macro's east pins turn. None of the trials was kept. The
flow still stops at global route unless ``ROUTE_OVERFLOW_ALLOWED`` is given,
and the layout of final-3 was built with 10 allowed. Detailed routing ended
with no violations.
