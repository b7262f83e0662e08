release-1.1: Barrow-ACQ hand-off
================================

Release 1.1 is commit 20d1468 and the layout that the flow builds from it
(run final-10). The block is not signed off: global route leaves 8 gcell
edges over capacity (``signoff/pending``, ``runs/route-7.rst``), so the
layout was routed past them, and detailed routing is clean. The sign-off
command passes (``runs/signoff-11.rst``), and so do the clock report and the
project's own checks.

Two earlier builds of release 1.1 were made. Commit 74a0647 (run final-5)
missed the core clock's insertion at ss by 0.014 ns and left 11 edges over
capacity (``runs/cts-5.rst``, ``runs/route-5.rst``, ``runs/signoff-6.rst``).
Commit 434d44e (run final-9) met every clock target and left 7 edges over
capacity at seed 1, but 21 at seed 2 (``runs/route-6.rst``,
``runs/signoff-10.rst``).

What was built
--------------

From the checkout of 20d1468, on 8 cores:

.. code-block:: text

   ROUTE_OVERFLOW_ALLOWED=8 make final picture views
   make handoff-reports views-compare
   signoff run signoff/barrow_acq.toml -j 8 --record       # signoff-11
   make clock-report
   make checks check

The build folder started empty, so every stage ran, synthesis included (its
netlist came out identical to the one of the earlier builds). A fresh clone
was not built to GDS in this release; ``.ci/run`` passed 12 of 12 steps in a
fresh clone of the records commit 8ec9cdd with an empty HOME, in 12 minutes.

What changed since the build of 434d44e
---------------------------------------

* The placement stage stitches the scan chains again on its own global
  placement, each chain in nearest order (``runs/route-7.rst``). Shift
  links fall from 254 to 142 mm, and global route over seeds 1 to 3 from
  7, 21 and 10 edges over to 8, 9 and 6.
* The gap arms' soft blockages take each gap's own width (review row Y4).
* Overflow trials: routing corridors beside the outer columns (review rows
  Y1 to Y16), corner and strip blockages, repeaters moved off the gap
  edges, none kept (``runs/route-7.rst``).

What changed in the build of 434d44e, since that of 74a0647
----------------------------------------------------------

* The tree stage trims the builder's padding between the test mux and each
  root gate to what the deepest unpadded branch allows, and the root gates
  are sdlclkp_4 (``runs/cts-6.rst``): ``clk_core`` at ss 3.514 to 3.467 ns
  with the derate, skew 0.351 to 0.568 ns.
* Far registers move to a nearer leaf at the tree stage, the ECO splits
  clock leaves over 0.21 ns of slew at ss, and a clkbuf_8 drives the copies
  of the APB test mux in shift (``runs/signoff-7.rst`` to
  ``runs/signoff-9.rst``, three whole sign-offs that failed on slew).
* The floorplan check holds every macro to its slot and orientation.
* Overflow trials: placement settings, a swap of ``u_cap2`` and lane 4's
  macro, and a move of the gaps' met4 pairs, none kept (``runs/route-6.rst``,
  review rows W1 to W5 and X1 to X4).

What passed
-----------

* ``SIGNOFF PASS barrow_acq: 30 passed``; setup +0.233 ns, hold +0.100 ns,
  IR drop 0.164%.
* ``check-reports: PASS (12 reports)``; ``liberty-compare`` largest
  difference 0.367 ns at ss, 0.194 at tt, 0.125 at ff.
* ``make clock-report``: every clock at every corner; ``clk_core`` 0.395 /
  3.463 ns at ss (3.298 without the derate), 0.251 / 1.938 at tt, 0.173 /
  1.292 at ff.
* Own checks: x-propagation, wake (4 cycles), reset arcs (829 pins), scan
  (8 chains, 14,944 flops), transfer pair, gated clocks, floorplan.

What is open
------------

* Global-route overflow: 8 edges at seed 1, 6 to 23 over seeds 1 to 6
  (``signoff/pending``). ``make signoff`` therefore stops at global route.

The release bars were applied later, on the same layout, from the checkouts
of commits 062c9e5 (``runs/signoff-13.rst``) and 0bdc639
(``runs/signoff-15.rst``), whose sign-off configuration also names the
flow's SRAM LEF so that the nets into the SRAMs are judged for antennas
(``runs/signoff-14.rst``). Since 20d1468 these checkouts changed comments,
documents and records, the bench's checks (``runs/mutants-1.rst``), the
floorplan check and the way global route counts its overflow, so they build
the same netlist and layout. The last line of
``signoff run signoff/barrow_acq.toml -j 8 --release`` was, both times:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off command does not judge global route, and its pass does not
close the overflow, so the release is still not signed off.
