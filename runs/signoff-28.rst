signoff-28: make signoff from a fresh clone, release 1.5
==========================================================

``make signoff`` in a fresh clone of commit 59ac50d, beside the locked files,
with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), exited 0 after 31 minutes.
It built release 1.5's patched copy and the whole flow on it at placer seed
4 (run final-13, whose final DEF is byte for byte the seed 4 trial's, made at
4 threads), the picture, the hand-off views and reports, and then ran the
sign-off with ``--record``, the clock report, the floorplan check, every own
check and the equivalence proof of the routed netlist against the patched
RTL.

.. code-block:: text

   check-reset-arcs: PASS (861 pins behind 9 synchronizers: func 861 timed, sleep 277 timed and 584 with the clock off, shift 861 timed)
   check-reports: PASS (12 reports in build/rel15/views_out/reports)
   liberty-compare: PASS (ss_100C_1v60, largest difference 0.295 ns)
   liberty-compare: PASS (tt_025C_1v80, largest difference 0.158 ns)
   liberty-compare: PASS (ff_n40C_1v95, largest difference 0.104 ns)
   PASS  faults       22 of 22 items passed, 147 s
   figures: bench_capture_cycles=5199 synth_cells=36394 die_area_um2=3.46e+06 core_area_um2=3.3637e+06
     cell_area_um2=6.4802e+05 wire_length_um=1.9022e+06 power_mw=81.287 period_ns=13.333
     setup_slack_ns=0.11398 hold_slack_ns=0.09506 timed_endpoints=63616
   SIGNOFF PASS barrow_acq_rel15: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock ss_100C_1v60   clk_core   14368  0.517    0.600  3.451  3.500   3.287  pass
   clock ss_100C_1v60   clk_apb      282  0.044    0.800  1.878  4.000   1.788  pass
   clock ss_100C_1v60   clk_sleep    368  0.026    0.800  2.097  4.000   1.997  pass
   check: floorplan, pins, layers and scan chains hold
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (worst 6 core cycles from run to the first sample, limit 6, START only 5, CONFIG and START 5,
     CONFIG and START with clk_core stopped 5, START alone with clk_core stopped 5, START behind an open handshake 5,
     rst_apb_n in the park 5, rst_core_n in the park 6, 70 wakes)
   check-scan: PASS (8 chains hold 15002 of 15002 scan flops, longest 2392, 2456 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-toggle: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)
   Verdict: EQUIVALENT (exit 0)

``lock`` compared the project with the locked files. ``record`` wrote the
figures to ``runs/signoff.csv`` under ``barrow_acq_rel15``. The twenty-two
planted faults were each caught by the check that each names: the bench took
the release 1.3 and 1.4 mends and the two-phase link's request faults, the
transfer-pair check the sender's arm flag and the receiver's link flag, the
two-phase pair check the request kept through a core reset, and the wake
check a START that waits for ``KI`` and ``KP`` and the clock controller's
copies on the core reset. Mutants: 29 of 30 and 19 of 20 in control logic
caught; the survivors are release 1.1's ``trim_arrived`` and ``write_now``
mutants, argued in ``runs/mutants-1.rst``. The bench's twelve runs took
41.7 s inside the sign-off, which runs other checks beside them.

Release 1.5 against release 1.4 (signoff-25):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (final-12)
     - Release 1.5 (final-13)
   * - setup slack, worst over modes and corners (ns)
     - +0.209
     - +0.114
   * - hold slack, worst (ns)
     - +0.100
     - +0.095
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.272 / 3.408
     - 0.517 / 3.451
   * - clock slew at tt (ps)
     - 131.0
     - 136.0
   * - power (mW) / IR drop
     - 80.83 / 0.166%
     - 81.29 / 0.163%
   * - synthesized cells
     - 36,439
     - 36,394
   * - coverage, lines / branches
     - 99.1% / 98.9%
     - 99.1% / 98.9%
   * - mutants, all / control
     - 28/30, 19/20
     - 29/30, 19/20

Release bars and CI
-------------------

The release bars then ran in the same clone, moved to the records commit
469f54e (documents and records only since 59ac50d), on this layout
(signoff-29): ``signoff run signoff/barrow_acq_rel15.toml -j 8 --release``
exited 0 after 24 minutes with ``SIGNOFF PASS barrow_acq_rel15: 31 passed;
not applicable: frozen, rebuilt, levels``, the ``record`` check finding the
figures within 2% of the row that signoff-28 wrote. ``.ci/run`` passed 15 of
15 steps in 11 minutes in a fresh clone of 469f54e with an empty HOME, the
two running side by side.
