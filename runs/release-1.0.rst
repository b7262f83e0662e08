release-1.0: Barrow-ACQ hand-off
================================

Release 1.0 is commit ae5da4a and the layout that the flow builds from it
(run final-4). The block is not signed off: the sign-off command passes, but
the core clock's insertion delay at ss misses its target and global route
leaves 14 edges over capacity. The release is made from the best routed
database, which was routed past those 14 edges.

What was built
--------------

From a clean checkout of ae5da4a, on 8 cores:

.. code-block:: text

   ROUTE_OVERFLOW_ALLOWED=14 make final picture views     # synthesis to GDS and views
   make handoff-reports views-compare                      # reset and clock-stop reports
   signoff run signoff/barrow_acq.toml -j 8 --record       # signoff-5
   make clock-report
   make checks check

``make signoff`` does the same without the allowance, and so stops at
global route while the overflow stands.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views_out``
   * - layout
     - ``barrow_acq.gds``
   * - abstract
     - ``barrow_acq.lef``
   * - routed netlist
     - ``barrow_acq.v``
   * - timing models
     - ``barrow_acq_ss_100C_1v60.lib``, ``barrow_acq_tt_025C_1v80.lib``,
       ``barrow_acq_ff_n40C_1v95.lib``
   * - parasitics
     - ``barrow_acq_ss_100C_1v60.spef``, ``barrow_acq_tt_025C_1v80.spef``,
       ``barrow_acq_ff_n40C_1v95.spef``
   * - constraints
     - ``barrow_acq_func.sdc``, ``barrow_acq_sleep.sdc``,
       ``barrow_acq_shift.sdc``
   * - reset and clock-stop reports
     - ``reports/resets_MODE_CORNER.rpt``, ``reports/clock_stops_MODE_CORNER.rpt``
       for func, sleep and shift at ss and ff

What passed
-----------

* The whole sign-off, ``SIGNOFF PASS barrow_acq: 30 passed; not applicable:
  frozen, rebuilt, levels, record`` (``runs/signoff-5.rst``).
* The project's own checks: x-propagation, wake latency (4 cycles), reset
  arcs (829 pins, none excepted), scan shift (8 chains, 14,944 flops),
  transfer pair, history clock and the floorplan check.
* The hand-off reports' check (12 reports) and the Liberty comparison:

  .. code-block:: text

     check-reports: PASS (12 reports in build/flow/views_out/reports)
     liberty-compare: PASS (ss_100C_1v60, largest difference 0.343 ns)
     liberty-compare: PASS (tt_025C_1v80, largest difference 0.178 ns)
     liberty-compare: PASS (ff_n40C_1v95, largest difference 0.116 ns)

  The largest difference is the late clock-to-output, which the models
  carry without the 5% derate's spread (``doc/integration.rst``, Timing
  models).

* From the reset report in func mode at ss:

  .. code-block:: text

     reset  path  arcs  recovery  removal
     rst_apb_n  synchronizer  66  36.780  0.716
     rst_core_n  synchronizer  486  6.883  0.748
     rst_sleep_n  synchronizer  277  29599.262  0.963

* From the clock-stop report in func mode at ss (gating setup and hold, ns):

  .. code-block:: text

     u_clkctl.u_sleep_gate.u_cell  gate  sdlclkp_4  clk_core  GATE  8.685  3.503
     u_mf.u_window_gate.u_cell     gate  sdlclkp_4  clk_core  GATE  8.372  2.901
     u_lane[1].u_logic.u_history_gate.u_cell  gate  sdlclkp_2  clk_core  GATE  7.690  4.087

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - ``clk_core`` insertion at ss
     - 4.144 ns against 3.5 ns (3.946 ns without derate); met at tt and ff
     - about nine stages of 0.40 to 0.45 ns on the deepest path after three
       attempts (``runs/cts-4.rst``)
   * - global-route overflow
     - 14 edges over capacity, each one to three tracks
     - the gcells beside macro corners at the gaps' crossings, where the
       capture macros' shared write bus turns (``runs/route-4.rst``)
   * - nine SRAM macros
     - eight
     - the sizing rule gave five lanes (``runs/sizing.rst``)
   * - planned size
     - the locked 74,000 cells is twice the requirements' 37,000
     - a misstatement of the limit, left unchanged

``signoff run signoff/barrow_acq.toml --release`` was not run, since items
stand open and the release bars admit none.

Tried as a new user
-------------------

In a fresh clone of ae5da4a with an empty HOME, the five commands above ran
in that order. The DEF came out byte for byte the same as the release build,
the sign-off ended in the same ``SIGNOFF PASS`` with the same figures in
``runs/signoff.csv``, the clock report failed only on ``clk_core`` at ss, and
every own check passed. ``.ci/run`` in a fresh clone of 390e116 with an empty
HOME passed 12 of 12 steps in 16 minutes, beside that run.
