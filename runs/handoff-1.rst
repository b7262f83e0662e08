handoff-1: hand-off reports, views and Liberty comparison
========================================================

We wrote the reset and clock-stop reports, extended the views with a check
that their SDCs stand alone, compared each corner's Liberty model with the
full layout, and made the clock report print its derate and a nominal
insertion. Everything ran with ``NUM_THREADS=4`` on the layout in
``build/handoff``, a copy of ``build/flow4``, with the final stages held by
``make -o`` so that nothing before them was rebuilt:

.. code-block:: text

   make FLOW_DIR=build/handoff NUM_THREADS=4 -o build/handoff/final/barrow_acq.odb \
     -o build/handoff/final/barrow_acq.def -o build/handoff/final/barrow_acq.gds \
     views handoff-reports views-compare clock-report

``views``, ``handoff-reports`` and ``views-compare`` passed, in about a minute
together. ``clock-report`` failed as before, on the insertion of ``clk_core``
at ss.

Which layout
------------

``build/flow4`` was handed to us as the layout of commit 9c33cab (run
final-3), but it is not that layout. Its clock report reads a ``clk_core``
insertion of 4.854 ns at ss, where final-3 recorded 5.218 ns, and its final
database is older than that of ``build/flow``. We ran the new clock report
on the final DEF of ``build/flow`` as well (read only, with its outputs in
``build/handoff_final3``), and it gives final-3's recorded figures exactly.
The insertion table of the integration notes therefore comes from
``build/flow``. The reports, the views and the Liberty comparison below are
of the ``build/flow4`` layout and must be run again on the release layout.

Clock report
------------

The report now states its derate and prints the insertion a second time with
the 5% derates set to 1. Skew, insertion and the verdict are judged on the
derated figure as before, and the derated figures on final-3's DEF equal the
recorded ones.

.. code-block:: text

   clock ss_100C_1v60   derate: skew and insert at late 1.05 on cells and 1.05 on nets, nominal without derate
   clock ss_100C_1v60   name       sinks   skew    (max) insert  (max) nominal  result
   clock ss_100C_1v60   clk_core   14336  0.577    0.600  5.218  3.500   4.969  miss

.. list-table::
   :header-rows: 1

   * - Insertion (ns), derated / nominal
     - ``build/flow`` (final-3), ss
     - ``build/handoff``, ss
     - ``build/handoff``, tt
     - ``build/handoff``, ff
   * - ``clk_core``
     - 5.218 / 4.969
     - 4.854 / 4.623
     - 2.714 / 2.584
     - 1.775 / 1.690
   * - ``clk_apb``
     - 1.385 / 1.319
     - 1.411 / 1.344
     - 0.793 / 0.755
     - 0.539 / 0.514
   * - ``clk_sleep``
     - 2.352 / 2.240
     - 2.607 / 2.483
     - 1.462 / 1.393
     - 0.963 / 0.917

Hand-off reports
----------------

The reset-arc check, run on the routed netlist of the views, passed with two
pins more than on the synthesized netlist:

.. code-block:: text

   check-reset-arcs: PASS (829 pins behind 5 synchronizers: func 829 timed, sleep 277 timed and 552 with the clock off, shift 829 timed)

Reset groups in ``func`` and ``shift`` at ff, where removal is tightest:

.. code-block:: text

   reset  path  arcs  recovery  removal
   rst_apb_n  synchronizer  66  37.747  0.510
   rst_core_n  synchronizer  486  10.665  0.267
   rst_sleep_n  synchronizer  277  29601.132  0.174

   rst_apb_n  bypass  68  26.418  0.474
   rst_core_n  bypass  490  25.910  0.528
   rst_sleep_n  bypass  281  26.897  0.476

The report found 82 clock gates (the sleep gate, the window gate and 80 cells
of the five history gates, which the layout cloned) and the three test
muxes. Worst figures of every report, as the check printed them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Recovery
     - Removal
     - Gating setup
     - Gating hold
     - Pulse width
     - Crossing max delay
   * - func, ss
     - 6.376
     - 0.564
     - 6.546
     - 2.289
     - 5.556
     - 9.755
   * - sleep, ss
     - 37.188
     - 0.564
     - none
     - none
     - 15,257.810
     - none
   * - shift, ss
     - 20.630
     - 1.457
     - 32.413
     - 2.289
     - 18.622
     - none
   * - func, ff
     - 10.665
     - 0.174
     - 10.770
     - 0.721
     - 5.667
     - 12.246
   * - sleep, ff
     - 39.032
     - 0.174
     - none
     - none
     - 15,258.537
     - none
   * - shift, ff
     - 25.910
     - 0.474
     - 36.637
     - 0.721
     - 18.928
     - none

In ``sleep`` every gate but the sleep mux carries no clock. The worst crossing
is the command acknowledge into the core (``u_seq.u_command``, 9.755 ns at
ss). The levels read 11.765 (``run``), 11.463 (``ready``) and 10.936 ns
(``parked``) at ss.

Liberty comparison
------------------

.. list-table::
   :header-rows: 1

   * - Largest difference, model less layout (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - input setup slack
     - 0.002
     - -0.002
     - 0.002
   * - input hold slack
     - 0.000
     - 0.000
     - 0.000
   * - late clock-to-output
     - -0.351
     - -0.188
     - -0.123
   * - early clock-to-output
     - 0.350
     - 0.188
     - 0.121
   * - earliest clock insertion
     - 0.197
     - 0.106
     - 0.070
   * - latest clock insertion
     - -0.215
     - -0.119
     - -0.078

The output and insertion differences are the on-chip variation spread,
which the models do not carry. The worst port is ``dm_peak_data[5]`` and the
worst clock ``clk_core`` at every corner.

Checks seen to fail
-------------------

* The reports' check failed on the first real reports, because the quoted
  reset-arc section counted its rows without the line that names the source.
  The report now counts it.
* The comparison failed on its first run with three unread figures, hold at
  the reset ports, which the layout side timed and the model does not have.
  Both sides now exclude hold from the reset ports, as the constraints do.
* ``make handoff-reports-bad`` gives the check a reset report without
  ``RESET GROUPS`` and a clock-stop report whose window-gate setup reads
  ``n/a``. The check names both and fails.
* The SDC check of ``make views``, run on the committed functional
  constraints, finds the three ``source`` lines and ``file dirname`` and
  fails. The three written SDCs pass it, so they already stood alone before
  this change.

The damaged reports are kept in ``tests/cases/handoff``. CI runs only the
folders that hold a front-end capture through the model.

Not run
-------

* The targets from a clean checkout. They were run only with ``make -o`` on
  the copied layout.
* The hand-off reports at tt_025C_1v80, which the target does not make.
* The reports and the comparison on final-3's layout.
* The whole sign-off, and the equivalence of the written netlist.
