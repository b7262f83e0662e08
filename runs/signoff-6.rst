signoff-6: whole sign-off of release 1.1
========================================

``signoff run signoff/barrow_acq.toml -j 8 --record`` on the layout of run
final-5 (commit 74a0647, placer seed 1, built with
``ROUTE_OVERFLOW_ALLOWED=11``), 38 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4686e+05 wire_length_um=1.9404e+06 power_mw=80.719 period_ns=13.333
     setup_slack_ns=0.24836 hold_slack_ns=0.10421 timed_endpoints=63306 exceptions=39

IR drop 0.16% on each rail; coverage 99.03% of lines and 98.86% of
branches; mutants 27 of 30 and 17 of 20 in control, the same three
survivors as before. The figures are recorded in ``runs/signoff.csv``.
The project's clock report on the same layout misses ``clk_core`` at ss by
0.014 ns (``runs/cts-5.rst``); its own checks pass (``make checks check``).
