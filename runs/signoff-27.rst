signoff-27: make signoff from a fresh clone, release 1.5, first try
=====================================================================

``make signoff`` in a fresh clone of commit fa846a4, beside the locked files,
with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), exited 2 after 32 minutes.
It built release 1.5's patched copy and the whole flow on it at the flow's own
placer seed 1, and every step ran.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 291 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer1226/A 0.8045 ns (at most 0.75), ANTENNA_68/DIODE 0.804 ns (at most 0.75)
   ERROR faults       18 of 22 items passed, 161 s
           error reset_arc_multicycle: the command fails without the fault
           error wake_run_delay: the fault's build failed, which is no catch
   SIGNOFF FAIL barrow_acq_rel15 (not signed off): 28 passed; failed: electrical, faults
   check-reset-arcs: FAIL (the netlist's reset synchronizers differ from the design's in func)
   check-reports: FAIL (6 problems in build/rel15/views_out/reports)
   clock ss_100C_1v60   clk_core   14368  0.509    0.600  3.408  3.500   3.245  pass
   check-wake: PASS (worst 6 core cycles from run to the first sample, limit 6, ... 70 wakes)
   Verdict: EQUIVALENT (exit 0)

Three causes, each mended before the next run:

* Slew. The timing-driven placement had buffered all ten ``slp_temp``
  inputs itself and left the buffers 480 to 960 µm inside the core, so the
  constraints' driver reached ``slp_temp[8]``'s buffer over 960 µm of wire
  and an antenna diode. The placement stage now moves each buffer that an
  input port drives alone beside its pin (commit 05b899e).
* Reset arcs. The command sender's wait for its acknowledge synchronizer to
  refill after its own reset was a flop pair with a constant input, cleared
  by the APB reset: a reset synchronizer whose output the launch logic read
  as data. The check found it as a tenth synchronizer that the RTL does not
  instantiate as one, and the three faults of that check then failed
  without their fault, as did the hand-off reports, which quote the check.
  The wait is gone: the APB reset leaves the acknowledge synchronizer
  running (commit ab458e5).
* Fault build. ``wake_run_delay``'s patch no longer applied to the clock
  controller, whose run copy now follows the flag of ``rst_sleep_n``. Its
  release 1.5 form is ``tests/faults/rel15/wake_run_delay.patch``.

Everything else passed: the bench (18 of 18), coverage, mutants, gate
simulation, timing in every mode and corner (setup +0.166 ns, hold +0.105 ns),
clocks, crossings, DRC, LVS, antennas, power (81.3 mW) and IR, and the wake,
four-state, scan, pair and history checks.
