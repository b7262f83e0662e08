signoff-21: make signoff from a fresh clone, releases 1.1, 1.2 and 1.3
=====================================================================

``make signoff`` in a fresh clone of commit 5cbaab1, beside the locked
files, with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), exited 0 after 93 minutes.
It rebuilt release 1.1 from its RTL and judged it, then release 1.2's
patched copy and the ECO on release 1.1's final database (eco-1), and then
release 1.3's patched copy and the ECO on release 1.2's (eco-2,
``runs/eco-2.rst``), and judged each.

Release 1.1's final DEF and synthesized netlist are byte for byte those of
final-11, and release 1.2's final DEF is eco-1's, so the constraint and ECO
stage changes of release 1.3 left both releases as they were signed off.
Beside the locked files, ``lock`` now compared them in every configuration.

Release 1.1:

.. code-block:: text

   check-reset-arcs: PASS (829 pins behind 5 synchronizers: func 829 timed, sleep 277 timed and 552 with the clock off, shift 829 timed)
   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4384e+05 wire_length_um=1.918e+06 power_mw=80.693 period_ns=13.333
     setup_slack_ns=0.21015 hold_slack_ns=0.10159 timed_endpoints=63306 exceptions=39
     excepted_endpoints=490 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

The reset-arc line is the hand-off netlist's, which now finds all five of
release 1.1's synchronizers.

Release 1.2:

.. code-block:: text

   eco-frozen: PASS (the committed [frozen] table is the ECO's)
   check-reset-arcs: PASS (845 pins behind 5 synchronizers: func 845 timed, sleep 277 timed and 568 with the clock off, shift 845 timed)
   figures: bench_capture_cycles=5199 synth_cells=36056 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4587e+05 wire_length_um=1.9521e+06 power_mw=80.79 period_ns=13.333
     setup_slack_ns=0.21009 hold_slack_ns=0.10016 timed_endpoints=63466 exceptions=39
     excepted_endpoints=506 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0)

Release 1.3:

.. code-block:: text

   eco2-frozen: PASS (the committed [frozen] table is the ECO's)
   check-reset-arcs: PASS (845 pins behind 7 synchronizers: func 845 timed, sleep 277 timed and 568 with the clock off, shift 845 timed)
   figures: bench_capture_cycles=5199 synth_cells=36308 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4612e+05 wire_length_um=1.9559e+06 power_mw=80.806 period_ns=13.333
     setup_slack_ns=0.21041 hold_slack_ns=0.10016 timed_endpoints=63490 exceptions=39
     excepted_endpoints=522 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq_eco2: 31 passed; not applicable: rebuilt, levels, record
   Verdict: EQUIVALENT (exit 0)

The clock reports, the floorplan check on each final database and every own
check (four-state, wake, reset arcs, scan, transfers, history clock) passed
for all three. ``record`` wrote the figures to ``runs/signoff.csv``, which
now holds rows for ``barrow_acq_eco2``. Release 1.2's configuration lists no
faults; release 1.3's three were caught.
