Layout runs
===========

Each run below is described in the record of its own name in this folder,
or, where there is none, in the sign-off record that this paragraph names for
its build (route-0 in ``runs/route-1.rst``). Slack is in ns, setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Overflow counts gcell edges over
the adjusted capacity at global route, and area is the design area that the
layout tool reports, macros included. Rows cts-4 to final-4 are the layout of
release 1.0, built from commit ae5da4a, whose whole sign-off is
``runs/signoff-5.rst``. Rows cts-5 to final-5 are the layout of release 1.1,
built from commit 74a0647, whose whole sign-off is ``runs/signoff-6.rst``.
Rows cts-6 to final-6 are the layout of commit 782eccd, whose whole sign-off
is ``runs/signoff-7.rst``. Rows cts-7 to final-7 are the layout of commit
5774a55, whose whole sign-off is ``runs/signoff-8.rst``. Rows cts-8 to
final-8 are the layout of commit 60227bc, whose whole sign-off is
``runs/signoff-9.rst``. Row final-9 is the ECO of commit 434d44e on the
routed database of route-8, whose whole sign-off is ``runs/signoff-10.rst``.
Rows cts-9 to final-10 are the layout of commit 20d1468 (scan chains
stitched again on the placement), whose whole sign-off is
``runs/signoff-11.rst``. Rows route-10 and final-11 are the layout of
commit e9975c2 (clock nets routed first, the signal nets' guides from
OpenROAD's global router, ``runs/route-trials-13.rst``), built by
``make signoff`` in a fresh clone; its tree stage came out identical to
cts-9, its whole sign-off is ``runs/signoff-16.rst`` (the release bars
``runs/signoff-17.rst``), and its figures stand
in ``runs/signoff.csv``. The trials of ``runs/route-trials-8.rst`` to
``runs/route-trials-13.rst`` have no rows; their records give their
figures. Row eco-1 is release 1.2, the functional ECO of the detection
threshold on final-11 (``runs/eco-1.rst``), built by ``make signoff`` in a
fresh clone of defa10c, whose whole sign-off is ``runs/signoff-18.rst``;
its overflow is that of the ECO's incremental global route, and its slack
is the ECO's own extraction (sign-off read +0.210 and +0.100). Row eco-2 is
release 1.3, the functional ECO of the resends on eco-1
(``runs/eco-2.rst``), built by ``make signoff`` in a fresh clone of 5cbaab1,
whose whole sign-off is ``runs/signoff-21.rst`` (the release bars,
signoff-22, in ``runs/eco-2.rst``), with overflow and slack read as for
eco-1. Row final-12 is release 1.4, a new run of the whole flow on its
patched copy (``runs/final-12.rst``), built by ``make signoff`` in a fresh
clone of 17e6156, whose whole sign-off is ``runs/signoff-24.rst``; its
trials at other seeds and on the first floorplan have no rows. Row final-13
is release 1.5, a new run of the whole flow on its patched copy at placer
seed 4 (``runs/final-13.rst``), built by ``make signoff`` in a fresh clone of
59ac50d, whose whole sign-off is ``runs/signoff-28.rst``; its trials at other
seeds and of earlier patches have no rows. Row final-14 is release 1.6, a new run of
the whole flow on its patched copy at placer seed 2 (``runs/final-14.rst``),
built by ``make signoff`` in a fresh clone of 232cb85, whose whole sign-off
is ``runs/signoff-31.rst``; its trials at other seeds and of earlier patches
have no rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area (µm²)
   * - route-0
     - global route
     - 0.87
     - 0.00
     - not timed
     - 1,507
     - not routed
     - 2,900,745
   * - cts-1
     - clock tree
     - 0.98
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,914,350
   * - route-1
     - global route
     - 0.69
     - 0.00
     - 0.05
     - 311
     - not routed
     - 2,939,683
   * - final-1
     - final DEF and GDS
     - 0.25
     - 0.00
     - 0.09
     - 311
     - 0
     - 2,942,739
   * - cts-2
     - clock tree
     - 0.24
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,935,772
   * - route-2
     - global route
     - 0.80
     - 0.00
     - 0.00
     - 10
     - not routed
     - 2,935,772
   * - final-2
     - final DEF and GDS
     - 0.29
     - 0.00
     - 0.10
     - 10
     - 0
     - 2,939,838
   * - cts-3
     - clock tree
     - 0.24
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,938,118
   * - route-3
     - global route
     - 0.82
     - 0.00
     - -0.00
     - 8
     - not routed
     - 2,938,118
   * - final-3
     - final DEF and GDS
     - 0.24
     - 0.00
     - 0.11
     - 8
     - 0
     - 2,943,986
   * - cts-4
     - clock tree (release placement)
     - 0.11
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,929,225
   * - route-4
     - global route
     - 0.50
     - 0.00
     - -0.03
     - 14
     - not routed
     - 2,929,225
   * - final-4
     - final DEF and GDS
     - 0.10
     - 0.00
     - 0.12
     - 14
     - 0
     - 2,933,056
   * - cts-5
     - clock tree (release 1.1, seed 1)
     - 0.44
     - 0.00
     - -0.05
     - not routed
     - not routed
     - 2,933,183
   * - route-5
     - global route
     - 0.44
     - 0.00
     - -0.05
     - 11
     - not routed
     - 2,933,183
   * - final-5
     - final DEF and GDS
     - 0.10
     - 0.00
     - 0.12
     - 11
     - 0
     - not read
   * - cts-6
     - clock tree (padding trimmed, seed 1)
     - 0.21
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,935,143
   * - route-6
     - global route
     - 0.52
     - 0.00
     - 0.02
     - 6
     - not routed
     - 2,935,143
   * - final-6
     - final DEF and GDS
     - 0.18
     - 0.00
     - 0.11
     - 6
     - 0
     - not read
   * - cts-7
     - clock tree (far registers moved, seed 1)
     - 0.22
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,933,426
   * - route-7
     - global route
     - 0.44
     - 0.00
     - 0.02
     - 7
     - not routed
     - 2,933,426
   * - final-7
     - final DEF and GDS
     - 0.12
     - 0.00
     - 0.12
     - 7
     - 0
     - not read
   * - cts-8
     - clock tree (driver for the test mux copies, seed 1)
     - 0.19
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,932,915
   * - route-8
     - global route
     - 0.52
     - 0.00
     - 0.02
     - 7
     - not routed
     - 2,932,915
   * - final-8
     - final DEF and GDS
     - 0.17
     - 0.00
     - 0.11
     - 7
     - 0
     - not read
   * - final-9
     - final DEF and GDS (three slow clock leaves split)
     - 0.17
     - 0.00
     - 0.11
     - 7
     - 0
     - not read
   * - cts-9
     - clock tree (scan chains stitched again on the placement, seed 1)
     - 0.13
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 2,930,927
   * - route-9
     - global route
     - 0.34
     - 0.00
     - 0.05
     - 8
     - not routed
     - 2,930,927
   * - final-10
     - final DEF and GDS
     - 0.10
     - 0.00
     - 0.11
     - 8
     - 0
     - not read
   * - route-10
     - global route (the signal nets' guides; the route stage's own global
       route, whose estimate gives the slack here, left 8)
     - 0.34
     - 0.00
     - 0.05
     - 0
     - not routed
     - not read
   * - final-11
     - final DEF and GDS
     - 0.06
     - 0.00
     - 0.12
     - 0
     - 0
     - 2,937,060
   * - eco-1
     - final DEF and GDS
     - 0.06
     - 0.00
     - 0.11
     - 1
     - 0
     - 2,939,083
   * - eco-2
     - final DEF and GDS
     - 0.06
     - 0.00
     - 0.11
     - 0
     - 0
     - 2,939,340
   * - final-12
     - final DEF and GDS
     - 0.05
     - 0.00
     - 0.12
     - 0
     - 0
     - 2,939,395
   * - final-13
     - final DEF and GDS
     - 0.02
     - 0.00
     - 0.10
     - 0
     - 0
     - 2,941,239
   * - final-14
     - final DEF and GDS
     - 0.25
     - 0.00
     - 0.11
     - 0
     - 0
     - 2,938,141
