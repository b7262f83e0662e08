signoff-16: make signoff from a fresh clone, without an overflow allowance
==========================================================================

``make signoff`` in a fresh clone of commit e9975c2, with ``env -i`` (only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty ``HOME`` and
``NUM_THREADS=8``), on 8 cores. No ``ROUTE_OVERFLOW_ALLOWED`` was set, and
``make signoff`` unsets it anyway. The target built every stage from the
RTL (layout run final-11: its synthesis and tree stage came out identical to
those of final-10), then ran the hand-off reports, the Liberty comparison,
the whole sign-off with ``--record``, the clock report and the own checks,
and exited 0 after 30 minutes.

Global route of the signal nets left no edge over capacity:

.. code-block:: text

   route: the repairs' global route has 8 gcell edges over capacity (not gated)
   route: 653 clock nets keep their wires, 46429 signal nets are routed again
   route: 0 gcell edges over capacity, 0 allowed

The ECO sized up 11 drivers of slow loads, and its extraction read
-0.138 ns of setup at ss after the first round and +0.061 ns after the
second. Detailed routing and the ECO's routing ended with 0 violations.

Sign-off:

.. code-block:: text

   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4384e+05 wire_length_um=1.918e+06 power_mw=80.693 period_ns=13.333
     setup_slack_ns=0.21015 hold_slack_ns=0.10159 timed_endpoints=63306 exceptions=39
     excepted_endpoints=490 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``lock`` had nothing to compare in the clone, whose folder has no locked
files beside it, and ``record`` wrote the figures to ``runs/signoff.csv``
rather than comparing them. IR drop was 0.164% (VGND) and 0.160% (VPWR);
the mutant check caught 28 of 30 and 19 of 20 in control, with the
survivors of ``runs/mutants-1.rst``; coverage was 99.0% of lines and 98.9%
of branches.

The project's own checks in the same target:

.. code-block:: text

   check-reports: PASS (12 reports in build/flow/views_out/reports)
   liberty-compare: PASS (ss_100C_1v60, largest difference 0.368 ns)
   liberty-compare: PASS (tt_025C_1v80, largest difference 0.194 ns)
   liberty-compare: PASS (ff_n40C_1v95, largest difference 0.125 ns)
   clock ss_100C_1v60   clk_core   14336  0.367    0.600  3.449  3.500   3.285  pass
   clock ss_100C_1v60   clk_apb      256  0.061    0.800  1.801  4.000   1.715  pass
   clock ss_100C_1v60   clk_sleep    368  0.020    0.800  2.177  4.000   2.074  pass
   clock tt_025C_1v80   clk_core   14336  0.239    0.600  1.934  3.500   1.842  pass
   clock ff_n40C_1v95   clk_core   14336  0.166    0.600  1.290  3.500   1.229  pass
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (at most 4 core cycles from run to the first sample over 10 phases, limit 6)
   check-reset-arcs: PASS (829 pins behind 5 synchronizers: func 829 timed, sleep 277 timed and 552 with the clock off, shift 829 timed)
   check-scan: PASS (8 chains hold 14944 of 14944 scan flops, longest 2387, 2451 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)

``make check`` (the floorplan check, not part of ``make signoff``) then
passed in the same clone: ``check: floorplan, pins, layers and scan chains
hold``.

Against signoff-11 (final-10, routed with 8 edges allowed), setup fell from
+0.233 to +0.210 ns and hold rose from +0.100 to +0.102 ns; wire grew from
1,904 to 1,918 mm and power from 80.683 to 80.693 mW. The core clock's
insertion at ss improved from 3.463 to 3.449 ns with the derate.
