release-1.1: Barrow-ACQ hand-off
================================

Release 1.1 is commit 434d44e and the layout that the flow builds from it
(run final-9). The block is not signed off: global route leaves 7 gcell
edges over capacity (``signoff/pending``, ``runs/route-6.rst``), so the
layout was routed past them, and detailed routing is clean. The sign-off command passes (``runs/signoff-10.rst``), and so do the
clock report and the project's own checks.

An earlier build of release 1.1, commit 74a0647 (run final-5), missed the
core clock's insertion at ss by 0.014 ns and left 11 edges over capacity;
its records are ``runs/cts-5.rst``, ``runs/route-5.rst`` and
``runs/signoff-6.rst``.

What was built
--------------

From the checkout of 434d44e, on 8 cores:

.. code-block:: text

   ROUTE_OVERFLOW_ALLOWED=7 make final picture views
   make handoff-reports views-compare
   signoff run signoff/barrow_acq.toml -j 8 --record       # signoff-10
   make clock-report
   make checks check

The layout stages ran in ``build/flow`` from the stamps of the earlier
builds, so synthesis, floorplan, scan and placement were taken over where
their inputs had not changed. A fresh clone of 434d44e was not built to GDS
in this release; ``.ci/run`` passed 12 of 12 steps in a fresh clone of the
records commit aaa9fee with an empty HOME, in 10 minutes.

What changed since the build of 74a0647
---------------------------------------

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

* ``SIGNOFF PASS barrow_acq: 30 passed``; setup +0.346 ns, hold +0.111 ns,
  IR drop 0.165%.
* ``check-reports: PASS (12 reports)``; ``liberty-compare`` largest
  difference 0.314 ns at ss, 0.167 at tt, 0.109 at ff.
* ``make clock-report``: every clock at every corner; ``clk_core`` 0.568 /
  3.467 ns at ss (3.302 without the derate), 0.347 / 1.940 at tt, 0.225 /
  1.282 at ff.
* Own checks: x-propagation, wake (4 cycles), reset arcs (829 pins), scan
  (8 chains, 14,944 flops), transfer pair, gated clocks, floorplan.

What is open
------------

* Global-route overflow: 7 edges (``signoff/pending``). ``make signoff``
  therefore stops at global route.

``signoff run signoff/barrow_acq.toml --release`` was not run, since an item
stands open.
