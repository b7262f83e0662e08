signoff-17: the release bars on release 1.1
===========================================

``signoff run signoff/barrow_acq.toml -j 8 --release --out build/release3``
on the layout of run final-11 (release 1.1, built by ``make signoff`` in a
fresh clone of commit e9975c2, ``runs/signoff-16.rst``), from the checkout
of the records commit 17aadb4, whose flow and configuration are those of
e9975c2. About 20 minutes on 8 cores:

.. code-block:: text

   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4384e+05 wire_length_um=1.918e+06 power_mw=80.693 period_ns=13.333
     setup_slack_ns=0.21015 hold_slack_ns=0.10159 timed_endpoints=63306 exceptions=39
     excepted_endpoints=490 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels

Here the ``lock`` check compared the project with the locked files and
passed, and the ``record`` check passed its 16 items against
``runs/signoff.csv`` as written by signoff-16. No check was left out. The
mutant check caught 28 of 30 and 19 of 20 in control, with the survivors of
``runs/mutants-1.rst``.
