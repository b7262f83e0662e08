signoff-24: make signoff of release 1.4, one planted fault unbuilt
=====================================================================

``make signoff`` ran in a fresh clone of commit 17e6156, beside the locked
files, with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), and exited 2 after 44
minutes. It built release 1.4's layout (run final-12, byte for byte the
trial of the same seed and floorplan), the hand-off views and reports, ran
the sign-off, the clock report, the floorplan check, every own check and the
equivalence proof. Every step passed but one item of ``faults``:

.. code-block:: text

   ERROR faults       16 of 17 items passed, 219 s
           error scan_enable_cut: the fault's build failed, which is no catch
   figures: bench_capture_cycles=5199 synth_cells=36439 die_area_um2=3.46e+06 core_area_um2=3.3637e+06
     cell_area_um2=6.4618e+05 wire_length_um=1.9315e+06 power_mw=80.826 period_ns=13.333
     setup_slack_ns=0.20924 hold_slack_ns=0.10008 timed_endpoints=63558 exceptions=39
     excepted_endpoints=526 max_delays_ns=53.333
   SIGNOFF FAIL barrow_acq_rel14 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The fault's build asked make for ``rel14-build/rel14/checks/scan/placed.v``,
meant for the pattern ``rel14-%``. make matches a pattern without a folder
against the target's file name alone, so it found no rule, and the fault
never reached the scan check. The build now names the release's folder and
design to make directly (commit c490cf7); with the cut netlist the scan check
ends ``check-scan: FAIL (1 of 8 chains shift wrong)``. The other sixteen
faults were caught, each by the check or run that its entry names.

The steps after the sign-off command passed:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14363  0.272    0.600  3.408  3.500   3.246  pass
   check: floorplan, pins, layers and scan chains hold
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (worst 5 core cycles from run to the first sample, limit 6, START only 5, CONFIG and START 5, 20 wakes)
   check-reset-arcs: PASS (852 pins behind 8 synchronizers: func 852 timed, sleep 277 timed and 575 with the clock off, shift 852 timed)
   check-scan: PASS (8 chains hold 14993 of 14993 scan flops, longest 2392, 2456 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)
   Verdict: EQUIVALENT (exit 0)

``runs/signoff-25.rst`` is the whole run again with the mended entry. The
clone was removed before its ``report.json`` was copied, so this record
quotes the run's log only.
