signoff-4: whole sign-off after the port, scan-enable, shift-mode and antenna fixes
===================================================================================

The fourth run was a whole sign-off with ``--record`` on the layout that the
flow built from commit 9c33cab in a clean checkout beside the project
(synthesis to GDS and views in 2 min 40 s, sign-off in 21 min, routed past the 8 edges of
overflow with ``ROUTE_OVERFLOW_ALLOWED=10``), on 8 cores.

.. code-block:: text

   PASS  lock, design, size, structure, grid, placement, antenna, bench,
         macros, crossings, equiv, coverage, parasitics, corners,
         electrical, slack, routing, constrained, clocks, sdc, exceptions,
         lvs, power, gatesim, ir, drc, mutants, rtl, goals, faults
   N/A   frozen, rebuilt, levels, record (figures written to runs/signoff.csv)
   figures: bench_capture_cycles=5199 synth_cells=36065 power_mw=80.514
            setup_slack_ns=0.35964 hold_slack_ns=0.093261
   SIGNOFF PASS barrow_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

Against signoff-2, antenna, electrical, slack and clocks now pass: the
ports are buffered, ``scan_en`` and ``test_mode`` have trees, shift mode is
timed and repaired for hold at ss and ff, the scan clock reaches the APB and
sleep domains through delay cells that match the core's arrival, and the
final antenna check reads the LEFs that sign-off reads.

Not covered by the checks above: the core clock's insertion delay at ss,
which the project's clock report measures (5.218 ns against 3.5 ns), and
the 8 edges of global-route overflow. Both stand in ``signoff/pending``.
