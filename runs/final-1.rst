final-1: routed layout, stream and views
========================================

The tree stage estimates wires with the kit's maximum extraction rules, the
route stage repairs antennas after global route, and the ECO stage repairs on
the extracted routes of each scene (maximum rules at ss, minimum at ff),
places and routes the new cells incrementally, fills and writes the final
DEF, database and GDS.

Global route left 311 edges over capacity, and the run was allowed to go on
with ``ROUTE_OVERFLOW_ALLOWED=311``. Detailed routing ended with no violation,
and no antenna fault was left after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - After the ECO
   * - setup WNS at ss (ns)
     - 0.25
     - 0.25
   * - setup TNS at ss (ns)
     - 0.00
     - 0.00
   * - hold WNS at ff (ns)
     - 0.08
     - 0.09
   * - router violations
     - 0
     - 0
   * - design area (µm², macros included)
     - 2,939,683
     - 2,942,739

The clock report on the final DEF (OpenROAD, extraction with the calibre
rules, late arrivals of the rising edge):

.. code-block:: text

   utilization ss_100C_1v60: 489439 um2 of cells over 1189322 um2 free, 41.2 %
   clock ss_100C_1v60   clk_core   14320  0.998    0.600  3.869  3.500  miss
   clock ss_100C_1v60   clk_apb      254  0.020    0.800  1.137  4.000  pass
   clock ss_100C_1v60   clk_sleep    368  0.055    0.800  1.531  4.000  pass
   clock tt_025C_1v80   clk_core   14320  0.498    0.600  2.058  3.500  pass
   clock ff_n40C_1v95   clk_core   14320  0.314    0.600  1.361  3.500  pass

``clk_core`` misses both its skew and its insertion target at the slow
corner. Its path runs through the port buffer, the test mux, the sleep gate,
a lane's history gate and four levels of tree, ten stages of about 0.35 ns
each at ss. The target needs a shallower tree or the muxes and gates moved
nearer the centre of the sinks, which was not tried.

The report was also run once with a target it cannot meet,
``TARGETS="clk_sleep 0.01 4.0"`` at ff_n40C_1v95, and exited with status 1 on
``clk_sleep  368  0.024  0.010 ... miss``.

The report counts 14,320 sinks on ``clk_core`` where the tree builder counted
14,336 and the SRAM pins, so some SRAM clock pins may not have been read.

Not checked here: the sign-off run, DRC and LVS of the GDS, and timing of the
shift and sleep modes on the routed layout.
