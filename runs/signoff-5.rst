signoff-5: whole sign-off of the release layout
===============================================

The fifth whole sign-off ran with ``--record`` on the layout that the flow
built from commit ae5da4a (run final-4, routed past 14 edges of global-route
overflow with ``ROUTE_OVERFLOW_ALLOWED=14``), on 8 cores, in 25 minutes
beside the hand-off reports.

.. code-block:: text

   PASS  lock, design, size, structure, placement, antenna, equiv, grid,
         crossings, bench, parasitics, electrical, corners, slack, macros,
         coverage, clocks, constrained, sdc, exceptions, power, lvs, ir,
         gatesim, drc, rtl, mutants, goals, faults
   N/A   frozen, rebuilt, levels, record (figures written to runs/signoff.csv)
   figures: bench_capture_cycles=5199 synth_cells=36096 die_area_um2=3.4593e+06
            power_mw=79.758 setup_slack_ns=0.26153 hold_slack_ns=0.10739
   SIGNOFF PASS barrow_acq: 30 passed; not applicable: frozen, rebuilt, levels, record

Two earlier whole runs of the same placement failed. On commit 02c2aa9 the
``rtl`` check could not pair the filter's pairs and the sleep unit's slope
table, whose names the RTL reader flattened, and so failed the 100 registers
that they feed; element-by-element assignment (f52e012) mended it without
changing the netlist. On f52e012 the electrical check read 0.97 ns of slew on
the ``scan_en`` tree against 0.75 ns, which the flow's timer had not seen
under case analysis (run final-4, The ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (final-3)
     - signoff-5 (final-4)
   * - die area (µm²)
     - 3,502,550
     - 3,459,293
   * - setup WNS, func at ss (ns)
     - 0.360
     - 0.262
   * - hold WNS, ff (ns)
     - 0.093
     - 0.107
   * - IR drop, worst rail
     - 0.19%
     - 0.157%
   * - power, workload at tt (mW)
     - 80.5
     - 79.8
   * - coverage, lines / branches
     - 99.0% / 98.9%
     - 99.0% / 98.9%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - faults planted and caught
     - 5 of 5
     - 7 of 7

Not covered by the checks above: the core clock's insertion delay at ss,
which the project's clock report measures (4.144 ns against 3.5 ns, with
the 5% late derate), and the 14 edges of global-route overflow. Both stand
in ``signoff/pending``. The project's own checks (x-propagation, wake
latency, reset arcs, scan shift, transfer pair, history clock, floorplan)
passed on this layout, and so did the hand-off reports' check and the
Liberty comparison.
