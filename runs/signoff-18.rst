signoff-18: make signoff from a fresh clone, release 1.1 and release 1.2's ECO
==============================================================================

``make signoff`` in a fresh clone of commit defa10c, with ``env -i`` (only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty ``HOME`` and
``NUM_THREADS=8``), exited 0 after 54 minutes. It rebuilt release 1.1 from
its RTL, identical to final-11 (the same figures to the picosecond), and
judged it, and then built release 1.2's patched copy, its synthesis and the
ECO on release 1.1's final database (run eco-1, ``runs/eco-1.rst``) and
judged that.

Release 1.1:

.. code-block:: text

   figures: bench_capture_cycles=5199 synth_cells=36051 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4384e+05 wire_length_um=1.918e+06 power_mw=80.693 period_ns=13.333
     setup_slack_ns=0.21015 hold_slack_ns=0.10159 timed_endpoints=63306 exceptions=39
     excepted_endpoints=490 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Release 1.2:

.. code-block:: text

   eco-frozen: PASS (the committed [frozen] table is the ECO's)
   check-reports: PASS (12 reports in build/eco/views_out/reports)
   liberty-compare: PASS (ss_100C_1v60, largest difference 0.372 ns)
   figures: bench_capture_cycles=5199 synth_cells=36056 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4587e+05 wire_length_um=1.9521e+06 power_mw=80.79 period_ns=13.333
     setup_slack_ns=0.21009 hold_slack_ns=0.10016 timed_endpoints=63466 exceptions=39
     excepted_endpoints=506 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   clock report: pass at ss_100C_1v60
   check: floorplan, pins, layers and scan chains hold
   check-scan: PASS (8 chains hold 14976 of 14976 scan flops, longest 2393, 2457 pattern bits each)
   Verdict: EQUIVALENT (exit 0)

``lock`` had nothing to compare in the clone, ``record`` wrote the figures
to ``runs/signoff.csv``, and the ECO's configuration lists no faults. The
clock reports passed at all three corners for both releases, and every own
check passed for both (four-state, wake, reset arcs, scan, transfers and the
history clock). The ECO's bench in this run is that of commit defa10c; the
bench of commit b783160 ran in signoff-19 (``runs/eco-1.rst``).
