signoff-31: make signoff from a fresh clone, release 1.6
==========================================================

``make signoff`` in a fresh clone of commit 232cb85, beside the locked files,
with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``), exited 0 after 41 minutes,
with ``.ci/run`` running beside it for 13 of them. It built release 1.6's
patched copy and the whole flow on it at placer seed 2 (run final-14, whose
final DEF is byte for byte the one built at 4 threads in the working tree),
the picture, the hand-off views and reports, and then ran the sign-off with
``--record``, the clock report, the floorplan check, every own check and the
equivalence proof of the routed netlist against the patched RTL.

.. code-block:: text

   check-reset-arcs: PASS (865 pins behind 9 synchronizers: func 865 timed, sleep 279 timed and 586 with the clock off, shift 865 timed)
   check-reports: PASS (12 reports in build/rel16/views_out/reports)
   liberty-compare: PASS (ss_100C_1v60, largest difference 0.292 ns)
   liberty-compare: PASS (tt_025C_1v80, largest difference 0.155 ns)
   liberty-compare: PASS (ff_n40C_1v95, largest difference 0.102 ns)
   PASS  faults       25 of 25 items passed, 279 s
   figures: bench_capture_cycles=5199 synth_cells=36344 die_area_um2=3.46e+06 core_area_um2=3.3637e+06
     cell_area_um2=6.4492e+05 wire_length_um=1.8881e+06 power_mw=80.748 period_ns=13.333
     setup_slack_ns=0.36711 hold_slack_ns=0.10293 timed_endpoints=63645
   SIGNOFF PASS barrow_acq_rel16: 30 passed; not applicable: frozen, rebuilt, levels, record
   clock ss_100C_1v60   clk_core   14370  0.329    0.600  3.264  3.500   3.108  pass
   clock ss_100C_1v60   clk_apb      282  0.030    0.800  1.855  4.000   1.766  pass
   clock ss_100C_1v60   clk_sleep    370  0.032    0.800  2.107  4.000   2.006  pass
   check: floorplan, pins, layers and scan chains hold
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (worst 6 core cycles from run to the first sample, limit 6, START only 5, CONFIG and START 5,
     CONFIG and START with clk_core stopped 5, START alone with clk_core stopped 5, START behind an open handshake 5,
     rst_apb_n in the park 5, rst_core_n in the park 6, 70 wakes)
   check-scan: PASS (8 chains hold 15006 of 15006 scan flops, longest 2393, 2457 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-toggle: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)
   Verdict: EQUIVALENT (exit 0)

``lock`` compared the project with the locked files. ``record`` wrote the
figures to ``runs/signoff.csv`` under ``barrow_acq_rel16``. The twenty-five
planted faults were each caught by the check that each names; the four of
release 1.6 (``rebuild_awake``, ``rebuild_wakes``, ``park_without_echo`` and
``shown_in_reset``) by the bench's run ``reset_min``. Mutants: 29 of 30 and
19 of 20 in control logic caught; the survivors are release 1.1's
``trim_arrived`` and ``write_now`` mutants, argued in ``runs/mutants-1.rst``.
The bench's twelve runs took 45.3 s inside the sign-off, beside its other
checks and CI; sign-off notes that more than 40 s slows its gate-level and
mutant runs.

The first try
-------------

``make signoff`` in a fresh clone of bd1d2ab (signoff-30) exited 2 after 39
minutes with ``SIGNOFF FAIL barrow_acq_rel16: 29 passed; failed: faults``:
``scan_enable_cut: the command exited with 0 and did not print 'check-scan:
FAIL'``. The fault's build made the scan netlist in the release's folder
with a make call of its own, which did not pass the release's placer seed;
since the place stage now takes the seed as an input, it placed again at
seed 1, and the check, run through the release's rule at seed 2, placed again
and wrote a new scan netlist over the cut one. The fault now builds the
netlist through the release's rule (``make rel16-scan-netlist``, commit
232cb85). Every other check of signoff-30 passed, with the same figures as
signoff-31, and so did the clock report, the floorplan check, the own checks
and the equivalence proof.

Release 1.6 against release 1.5 (signoff-28):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (final-13)
     - Release 1.6 (final-14)
   * - setup slack, worst over modes and corners (ns)
     - +0.114
     - +0.367
   * - hold slack, worst (ns)
     - +0.095
     - +0.103
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.517 / 3.451
     - 0.329 / 3.264
   * - clock slew at tt (ps)
     - 136.0
     - 129.8
   * - power (mW) / IR drop
     - 81.29 / 0.163%
     - 80.75 / 0.165%
   * - synthesized cells
     - 36,394
     - 36,344
   * - coverage, lines / branches
     - 99.1% / 98.9%
     - 99.3% / 99.2%
   * - mutants, all / control
     - 29/30, 19/20
     - 29/30, 19/20

Release bars and CI
-------------------

The release bars then ran in the same clone, moved to the records commit
3264704 (documents and records only since 232cb85), on this layout
(signoff-32): ``signoff run signoff/barrow_acq_rel16.toml -j 8 --release``
exited 0 after 25 minutes with ``SIGNOFF PASS barrow_acq_rel16: 31 passed;
not applicable: frozen, rebuilt, levels``, the ``record`` check finding the
figures within 2% of the row that signoff-31 wrote. ``.ci/run`` passed 15 of
15 steps in 12.7 minutes in a fresh clone of 232cb85 with an empty HOME,
beside signoff-31.
