route-trials-13: the global router's stopping rule, and the signal nets' guides from OpenROAD
=============================================================================================

Release 1.1 (commit 20d1468, run final-10) was routed with 8 gcell edges over
the adjusted capacity, and its setting gives 8, 9, 6, 23, 7 and 7 over placer
seeds 1 to 6 (``runs/route-7.rst``). This record starts from the release's
tree-stage database and from the tree-stage databases of seeds 2 to 6, which
were built again from the release's synthesis on four threads and gave the
release's counts exactly (9, 6, 23, 7 and 7). Every trial below ran the route
stage and what follows it on those databases in a separate checkout. Trials
on the release's tree ran on eight threads, as the release does, except
where four are named.

Where the capacity model stood against the detailed router
----------------------------------------------------------

Detailed routing of final-10 was clean, so its wires show what the tracks at
the 8 edges could carry. Counted on final-10's routed DEF, the wires that
cross each edge outnumber what the global router counted there:

.. list-table::
   :header-rows: 1

   * - Edge (gcell, µm)
     - Global route: capacity, usage
     - Wires across in the routed layout
   * - vertical, x 696.9 to 703.8, y 552
     - 17, 18
     - 20 (12 met2, 7 met4, 1 met1)
   * - vertical, x 703.8 to 710.7, y 552
     - 16, 17
     - 19
   * - vertical, x 710.7 to 717.6, y 552
     - 17, 19
     - 21 (13 met2, 8 met4)
   * - vertical, x 717.6 to 724.5, y 552
     - 16, 17
     - 18
   * - vertical, x 696.9 to 703.8, y 966
     - 17, 18
     - 21
   * - vertical, x 786.6 to 793.5, y 434.7
     - 16, 17
     - 19
   * - vertical, x 1,573.2 to 1,580.1, y 552
     - 9, 10
     - 13
   * - horizontal, x 696.9, y 545.1 to 552
     - 18, 19
     - 20

The count takes every wire segment across the edge, jogs included, so it is
an upper bound on the tracks used. With the met2 adjustment at the
platform's 0.2 in place of the flow's 0.3, the layout tool's global route
left 1, 0, 2, 6, 18 and 0 edges over seeds 1 to 6 (seed 1 on the release's
tree; global route alone, on two to four threads): better on five seeds and far worse on
seed 5, where 11 edges ran in the east pin ring. Without timing in the
route as well it left 3, 0, 1 and 3 on seeds 1 to 4. On the west-corridor
trial of ``runs/route-trials-12.rst`` (W1) the 0.2 adjustment left 2, 2, 1,
0, 5 and 4. The adjustment was not changed.

The layout tool stops its rounds early
--------------------------------------

Asked for up to 100 rounds against overflow, the layout tool's global router
ends them as soon as every edge over the adjusted capacity still has free
tracks. On the release's tree it stopped after round 6 of 100 with 8 edges
over (``tools/README.rst`` has the log lines). OpenROAD's global router, on
the same tree written as DEF and with the same layer adjustments, without
timing and on three or four threads, went on until none was left:

.. list-table::
   :header-rows: 1

   * - Seed
     - Layout tool (edges over)
     - OpenROAD (edges over, rounds)
   * - 1
     - 8
     - 0, 18
   * - 2
     - 9
     - 0, 15
   * - 3
     - 6
     - 0, 18
   * - 4
     - 23
     - 0, 20
   * - 5
     - 7
     - 2, 100 (the limit), in the north channel's east arm
   * - 6
     - 7
     - 0, 18

OpenROAD's model is the tighter one: it gives met1 to met4 788,532 tracks of
derated resource on the release's tree, against the layout tool's 827,661.
Its guides were read into the layout tool with ``read_guides``, which keeps
them exactly (the guides written back were byte for byte those read), and
detailed routing on them was clean.

Guides for every net, and what they cost
----------------------------------------

The first trials took OpenROAD's guides for every net, clock nets included,
and were judged after the ECO, on its own extraction (before and after the
repair), and in some by ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup before, after the ECO (ns)
     - Sign-off, clock report
   * - NR1
     - OpenROAD's guides, without timing
     - -0.33, -0.18
     - not run
   * - NRc10, NRc30 (six threads after the guides)
     - timing-driven, 10% and 30% of nets critical
     - -0.33, -0.09; -0.30, +0.02
     - NRc30: setup +0.091, hold +0.099; one slew 0.755 ns against 0.75
   * - V1, V2, V3 (four threads)
     - NRc30 with a first route to time the second; with layers chosen by
       resistance; both
     - -0.37, -0.03; -0.33, +0.02; -0.41, +0.01
     - not run
   * - V4
     - NRc30, ECO slew margin 40% in place of 30%
     - after +0.04
     - setup +0.130; the same slew, 0.7557 ns
   * - V5 (four threads)
     - NRc30 with met2 at 0.2
     - -0.41, -0.07
     - not run
   * - V6
     - NRc30, and the ECO sizes up the drivers of slow loads
     - after +0.02
     - setup +0.089, hold +0.099, electrical clean; ``clk_core`` at ss
       3.532 ns with the derate, a miss
   * - V7, V8, V9 (four threads)
     - V6 with the clock nets on met3 to met4, met2 to met4, met1 to met4
     - after -0.04, -0.06, +0.02
     - insertion 3.552, 3.552, 3.532 ns, all misses

The cost is a few long detours. On NRc30 eleven nets were 0.9 to 1.5 mm
longer than on final-10, partly on met1. Most of them ran on final-10
through the pin rings, the 12.42 µm between the die's edge and the outer
macro columns, which carried 14 nets (west) and 22 (east) across
y = 759 µm there, and 13 and 13 on NRc30. OpenROAD gives the ring's gcell
column beside ``u_lane[2]`` (x 2,256.3 µm) a vertical capacity of 7, and
sends the rest round the gaps. One such net, 1.8 mm with 592 µm of met1,
was the slew of NRc30 and V4: the ECO's slew repair does not buffer a routed
net, and a wider margin did not reach it. Sizing its driver from inv_8 to
inv_16 took it from 0.72 to 0.55 ns on the ECO's extraction, hence the
driver rule of V6.

Clock trunks were detoured too: on V6, ``clknet_3_0_0__00522_``, a trunk of
lane 1's history tree, grew from 844 to 1,060 µm, and the deepest sink's
arrival at ss from 3.298 to 3.364 ns without the derate.

Clock nets first, and a second ECO round
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup before, after the ECO (ns)
     - Sign-off, clock report
   * - CK2
     - the route stage routes the clock nets in detail on its own guides
       and keeps only their wires; OpenROAD counts them against the
       capacity and routes the signal nets alone (30% critical)
     - -0.47, -0.14
     - ``clk_core`` at ss: skew 0.366 ns, insertion 3.448 ns, a pass
   * - CK3
     - CK2 with the ECO's setup repair at high effort
     - after -0.14
     - not run
   * - CK4
     - CK2 with setup and hold repaired again on the extraction of the
       ECO's new routes, while setup at ss is missed, up to two more rounds
     - -0.138 after the first round, +0.061 after the second
     - setup +0.210 ns, hold +0.102 ns, electrical clean; the clock report
       passes every corner: ``clk_core`` 0.367 / 3.449 ns at ss (3.285
       without the derate), 0.239 / 1.934 at tt, 0.166 / 1.290 at ff

In CK4 the ECO's first repair reached +0.085 ns on its own estimate and the
extraction after the new routes read -0.138 ns, which the second round
mended. On the ECO's extraction the worst path was lane 1's product,
through one of the nets that detour round the east pin ring; sign-off's
worst setup path on CK4 was not read.

What was kept
-------------

The route stage of CK4 and its ECO (commits e294525 and 4e5f0e3): the layout
tool's own global route for the parasitic estimate and the antenna repair,
the clock nets routed first, OpenROAD's timing-driven global route for the
signal nets with the overflow gate on it, and the ECO's driver rule and
further rounds. Over seeds 1 to 6 (four threads, tree-stage databases as
above) the kept route stage leaves 0, 0, 0, 0, 2 and 0 edges over, and over
seeds 7 to 9, built from the release's synthesis through global route with
the kept flow on four threads, 0, 0 and 0. Seed 5 ran OpenROAD's 100 rounds
and ended with 2 edges in the north channel's east arm (x 1,718 to
1,732 µm, y 987 to 1,014 µm). The release's seed is 1.
A run of seed 5 with a limit of 300 rounds was stopped after 30 rounds, as
too slow for the flow. The gate was seen to fail there: OpenROAD's global
route of seed 5 without ``ROUTE_OVERFLOW_ALLOWED`` printed ``route: 2 gcell
edges over capacity, 0 allowed`` and stopped with ``global route left 2
gcell edges over capacity`` (exit 1).

What was not done
-----------------

Seed 5 still leaves 2 edges, so the rule of zero edges on every seed is met
on eight seeds of nine, not on all. Only seed 1 was routed in detail and
signed off; the other seeds were judged at global route. The pin rings'
capacity in OpenROAD's model was not traced to its cause. The detours cost
about 1.5% of wire on the release's placement (1,923 mm against 1,894 mm
before the ECO).
