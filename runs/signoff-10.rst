signoff-10: whole sign-off of release 1.1
=========================================

``signoff run signoff/barrow_acq.toml -j 8 --record`` on the layout of run
final-9 (commit 434d44e, placer seed 1, built with
``ROUTE_OVERFLOW_ALLOWED=7``), 21 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.469e+05 wire_length_um=1.9307e+06 power_mw=80.867 period_ns=13.333
     setup_slack_ns=0.3459 hold_slack_ns=0.11114 timed_endpoints=63306 exceptions=39

IR drop 0.165% and 0.160% on the two rails; coverage 99.03% of lines and
98.86% of branches; mutants 27 of 30 and 17 of 20 in control, the same
survivors as before. The clock slew at tt that failed signoff-7 and
signoff-9 and the slew on the APB test mux copies that failed signoff-8
pass. The figures are recorded in ``runs/signoff.csv``.

The project's clock report on the same layout passes every clock at every
corner (``clk_core`` 0.568 / 3.467 ns at ss with the derate, 3.302 ns
without; ``runs/cts-6.rst``), and its own checks pass (``make checks
check``). Global route left 7 edges over capacity on this layout, which
the sign-off does not judge; it stands in ``signoff/pending``.
