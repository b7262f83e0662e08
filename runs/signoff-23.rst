signoff-23: make signoff of release 1.4 on its first floorplan, stopped
=========================================================================

``make signoff`` ran in a fresh clone of commit 60c0d76, beside the locked
files, with ``env -i`` (only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, an empty
``HOME``, ``TMPDIR=/tmp`` and ``NUM_THREADS=8``). It built release 1.4's
layout at placer seed 1 on the floorplan that the formula gave, the hand-off
views and reports, and started the sign-off run.

CI on the same commit failed the floorplan check on the placed design: the
die was 3,464,194 µm² against the specification's limit of 3,460,000, and
the core clock's sinks centred 15 µm east of the point where the two south
mouths are equally near (``runs/final-12.rst``). The same die would have
failed the sign-off's ``goals`` check, so the run was stopped after 24
minutes, before ``mutants``, ``goals``, ``faults`` and ``record`` and before
the clock report, the floorplan check, the own checks and the equivalence
proof. What had run until then:

.. code-block:: text

   check-reset-arcs: PASS (852 pins behind 8 synchronizers: func 852 timed, sleep 277 timed and 575 with the clock off, shift 852 timed)
   check-reports: PASS (12 reports in build/rel14/views_out/reports)
   PASS  lock, design, size, structure, equiv, grid, placement, antenna, crossings, parasitics,
         electrical, corners, slack, routing, macros, bench, power, clocks, constrained,
         exceptions, sdc, lvs, ir, coverage, gatesim, drc, rtl
   N/A   rebuilt, frozen

The floorplan then learnt to keep the die within the limit (commit
17e6156), and ``runs/signoff-24.rst`` is the whole run on the new layout.
