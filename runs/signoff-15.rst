signoff-15: the release bars with the SRAM LEF named
====================================================

``signoff run signoff/barrow_acq.toml -j 8 --release --out build/release2``
on the layout of run final-10 (release 1.1, commit 20d1468), from the
checkout of commit 0bdc639, whose configuration names the flow's SRAM LEF
(``runs/signoff-14.rst``). It repeats signoff-13 with that configuration,
18 minutes on 8 cores:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4332e+05 wire_length_um=1.9042e+06 power_mw=80.683 period_ns=13.333
     setup_slack_ns=0.23303 hold_slack_ns=0.09988 timed_endpoints=63306 exceptions=39

The report lists no check as not run. The mutant check caught 28 of 30 and
19 of 20 in control, with the three survivors of ``runs/mutants-1.rst``,
and the ``record`` check passed its 16 items against the release's row in
``runs/signoff.csv``. The command refuses ``--record`` with ``--release``,
so the file was not written.

The sign-off command does not judge global route. The release layout was
routed past 8 gcell edges over capacity (``signoff/pending``), and
``make signoff`` from a clean checkout stops there, so the block is not
signed off.
