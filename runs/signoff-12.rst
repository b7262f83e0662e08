signoff-12: whole sign-off of the release layout with the new bench checks
===========================================================================

``signoff run signoff/barrow_acq.toml -j 8 --out build/signoff12`` on the
layout of run final-10 (release 1.1, commit 20d1468), with the bench, SRAM
model and documents of commit b5e9463, 20 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4332e+05 wire_length_um=1.9042e+06 power_mw=80.683 period_ns=13.333
     setup_slack_ns=0.23303 hold_slack_ns=0.09988 timed_endpoints=63306 exceptions=39
   PASS  mutants      2 of 2 items passed, 1224 s
     all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The layout's figures are those of signoff-11, as the layout is the same.
The bench (18 items) and the gate-level bench (24 items) pass with the gain
checks of the ``agc`` run and the SRAM model's port-0 rate check
(``runs/mutants-1.rst``). The mutant check now catches 28 of 30 and 19 of
20 in control, against 27 and 17 in signoff-11; its survivors are the three
that ``runs/mutants-1.rst`` works through. Coverage is unchanged at 99.03%
of lines and 98.86% of branches, and IR drop at 0.164%. The run checked
``runs/signoff.csv`` against its figures (``record``, 16 items) without
writing to it, so the release's row stays that of signoff-11.

Global route still leaves 8 edges over capacity on this layout, which the
sign-off does not judge; it stands in ``signoff/pending``.
