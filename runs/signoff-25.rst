signoff-25: make signoff from a fresh clone, release 1.4
==========================================================

``make signoff`` in a fresh clone of commit c490cf7, beside the locked
files, with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), exited 0 after 42 minutes.
It built release 1.4's patched copy and the whole flow on it (run final-12,
whose final DEF is byte for byte the one signoff-24 built), the picture, the
hand-off views and reports, and then ran the sign-off with ``--record``, the
clock report, the floorplan check, every own check and the equivalence
proof of the routed netlist against the patched RTL.

.. code-block:: text

   check-reset-arcs: PASS (852 pins behind 8 synchronizers: func 852 timed, sleep 277 timed and 575 with the clock off, shift 852 timed)
   check-reports: PASS (12 reports in build/rel14/views_out/reports)
   liberty-compare: PASS (ss_100C_1v60, largest difference 0.367 ns)
   liberty-compare: PASS (tt_025C_1v80, largest difference 0.196 ns)
   liberty-compare: PASS (ff_n40C_1v95, largest difference 0.126 ns)
   PASS  faults       17 of 17 items passed, 210 s
   figures: bench_capture_cycles=5199 synth_cells=36439 die_area_um2=3.46e+06 core_area_um2=3.3637e+06
     cell_area_um2=6.4618e+05 wire_length_um=1.9315e+06 power_mw=80.826 period_ns=13.333
     setup_slack_ns=0.20924 hold_slack_ns=0.10008 timed_endpoints=63558 exceptions=39
     excepted_endpoints=526 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq_rel14: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock ss_100C_1v60   clk_core   14363  0.272    0.600  3.408  3.500   3.246  pass
   clock ss_100C_1v60   clk_apb      278  0.106    0.800  2.038  4.000   1.941  pass
   clock ss_100C_1v60   clk_sleep    368  0.019    0.800  2.131  4.000   2.030  pass
   check: floorplan, pins, layers and scan chains hold
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (worst 5 core cycles from run to the first sample, limit 6, START only 5, CONFIG and START 5, 20 wakes)
   check-scan: PASS (8 chains hold 14993 of 14993 scan flops, longest 2392, 2456 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)
   Verdict: EQUIVALENT (exit 0)

``lock`` compared the project with the locked files. ``record`` wrote the
figures to ``runs/signoff.csv`` under ``barrow_acq_rel14``. The seventeen
planted faults were each caught: the six that take a release 1.4 mend back
out and the two of release 1.3 by the bench, ``flag_as_data`` and the two
others of the reset-arc check by that check, and the rest by the own check
that each names.

Release 1.4 against release 1.3 (signoff-21):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco-2)
     - Release 1.4 (final-12)
   * - setup slack, worst over modes and corners (ns)
     - +0.210
     - +0.209
   * - hold slack, worst (ns)
     - +0.100
     - +0.100
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.371 / 3.453
     - 0.272 / 3.408
   * - clock-pin slew at tt (ps)
     - 134.6
     - 131.0
   * - power (mW)
     - 80.81
     - 80.83
   * - static IR drop
     - 0.165%
     - 0.166% (2.99 mV)
   * - die (µm²)
     - 3,458,600
     - 3,459,993
   * - synthesized cells
     - 36,308
     - 36,439
   * - coverage, lines / branches
     - 99.0% / 98.9%
     - 99.1% / 98.9%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - DRC, LVS, antennas
     - clean
     - clean

The mutant survivors are release 1.1's three, argued in
``runs/mutants-1.rst``. The worst setup path is the filter's, as in every
release since final-10.

The bench's twelve runs took 44 s inside the sign-off. Alone on the idle
machine after it, release 1.4's bench took 40.35 s and release 1.3's 40.09 s
(``signoff run --only bench`` of each configuration), against the 40 s that
review row R11 set and the 33.9 s that signoff-21 measured for release 1.3.
The sign-off only notes the figure.

The release bars (signoff-26) then ran on the same layout in the same clone,
from the records commit 9496c36, with ``signoff run
signoff/barrow_acq_rel14.toml -j 8 --release``:

.. code-block:: text

   PASS  faults       17 of 17 items passed, 204 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS barrow_acq_rel14: 31 passed; not applicable: frozen, rebuilt, levels

``.ci/run`` passed 14 of 14 steps in about 18 minutes in a fresh clone of
9496c36 with an empty HOME (``ci: 14 passed, 0 failed``).
