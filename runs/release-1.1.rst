release-1.1: Barrow-ACQ hand-off
================================

Release 1.1 is commit 74a0647 and the layout that the flow builds from it
(run final-5). The block is not signed off: the sign-off command passes
(``runs/signoff-6.rst``), but the core clock's insertion delay at ss misses
its target by 0.014 ns and global route leaves 11 edges over capacity. The
release is made from the best routed database, routed past those 11 edges.

What was built
--------------

From the checkout of 74a0647, on 8 cores:

.. code-block:: text

   ROUTE_OVERFLOW_ALLOWED=11 make final picture views
   make handoff-reports views-compare
   signoff run signoff/barrow_acq.toml -j 8 --record       # signoff-6
   make clock-report
   make checks check

A second build of the same commit in another folder at 6 threads gave a
byte-identical DEF. A fresh clone of 74a0647 with an empty HOME was not
built to GDS this time; ``.ci/run`` passed 12 of 12 steps in it in 11 min.

What changed since 1.0
----------------------

* Core clock: test mux at the ``clk_core`` pin and every root gate beside
  it, a sleep gate for each lane, the filter's window gate folding in the
  sleep stop (``runs/cts-5.rst``): 4.144 to 3.514 ns at ss.
* met4 stripes in pairs centred in the gaps (``runs/route-5.rst``): 14 to 42
  edges over ten seeds before, 8 to 22 over five seeds now.
* The reset inputs lost their unclocked input delays; their maximum delays
  bound them, and the CI constraint check requires that.
* The plan states the locked 74,000 cells as a ceiling and eight macros as
  within the accepted four to seven lanes.

What passed
-----------

* ``SIGNOFF PASS barrow_acq: 30 passed``; setup +0.248 ns, hold +0.104 ns.
* ``check-reports: PASS (12 reports)``; ``liberty-compare`` largest
  difference 0.337 ns at ss, 0.178 at tt, 0.116 at ff.
* Own checks: x-propagation, wake (4 cycles), reset arcs (829 pins), scan
  (8 chains, 14,944 flops), transfer pair, gated clocks, floorplan.

What is open
------------

* ``clk_core`` insertion at ss: 3.514 ns against 3.5 ns (``signoff/pending``).
* Global-route overflow: 11 edges (``signoff/pending``).

``signoff run signoff/barrow_acq.toml --release`` was not run, since items
stand open.
