final-4: the release layout
===========================

The layout of release 1.0 was built from commit ae5da4a with the macro ring,
the outline at the specification's formula and the placer's seed 9
(``runs/route-4.rst``). Global route left 14 gcell edges over capacity, so
the stage was run with the overflow allowed that far and no further:

.. code-block:: text

   ROUTE_OVERFLOW_ALLOWED=14 make final picture views

   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
   route: 14 gcell edges over capacity, 14 allowed

Every edge over lies beside a macro corner at a crossing of the west or east
gap. Detailed routing and the ECO's routing ended with no violation.

The outline:

.. code-block:: text

   floorplan: core area 2276308 + 489215 / 0.45 = 3363453 um2
   floorplan: core 2248.02 x 1496.00 um (550 rows, 4887 sites), ratio 1.503
   floorplan: die 2272.86 x 1522.00 um, 3459293 um2
   floorplan: starting utilization 45.02 %

The ECO
-------

The first whole sign-off of this layout (commit f52e012) failed the
electrical check on 28 pins of the ``scan_en`` and ``test_mode`` trees, with
slews up to 0.97 ns against 0.75 ns. Both ports are held constant by case
analysis in every mode, so the flow's timer gave their nets no slew and its
repair and reports never saw them. The ECO now lifts their case analysis for
the repair of slew and load, with 30% of the slew limit and 20% of the load
limit in hand, and restores it for the timing repair. Read with the case
lifted, the flow's own timer gave 0.96 ns on the same pin before the ECO and
no pin over after it.

.. list-table::
   :header-rows: 1

   * - Flow's figures after the ECO
     - Value
   * - setup WNS at ss (func)
     - 0.10 ns
   * - hold WNS at ff (func, shift)
     - 0.12 ns
   * - hold buffers from the ECO
     - 875
   * - design area, macros included
     - 2,933,056 µm²
   * - routing violations
     - 0

The clock report of this layout is in ``runs/signoff-5.rst``.
