signoff-13: the release bars on the release layout
==================================================

``signoff run signoff/barrow_acq.toml -j 8 --release --out build/release1``
on the layout of run final-10 (release 1.1, commit 20d1468), with the
checkout of commit 062c9e5, 18 minutes on 8 cores. The layout, the bench
and the RTL are those of signoff-12. The command refuses ``--record``
together with ``--release``, so this run wrote nothing to
``runs/signoff.csv``. Its ``record`` check compared its figures with the
release's row there (16 items passed).

.. code-block:: text

   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4332e+05 wire_length_um=1.9042e+06 power_mw=80.683 period_ns=13.333
     setup_slack_ns=0.23303 hold_slack_ns=0.09988 timed_endpoints=63306 exceptions=39
   PASS  mutants      2 of 2 items passed, 1059 s
     all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Every check ran (the report lists none as not run), and the release bars
passed. The three mutant survivors are the ones that ``runs/mutants-1.rst``
works through: ``trim_arrived`` held high in the sleep unit's answer, bit 0
of the FLL's product, and lane 0's ``write_now`` inverted in its address
register.

The block is still not signed off. The sign-off command does not judge
global route, and the release layout was routed past 8 gcell edges over
capacity (``signoff/pending``). ``make signoff`` from a clean checkout
stops at global route before it reaches this command.
