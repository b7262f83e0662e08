release-1.1: Barrow-ACQ hand-off
================================

Release 1.1 is commit e9975c2 and the layout that ``make signoff`` builds
from it (run final-11). ``make signoff`` ran in a fresh clone of e9975c2
with an empty ``HOME`` and no overflow allowance, reached GDS and ended in
``SIGNOFF PASS`` (``runs/signoff-16.rst``); the clock report and the
project's own checks passed in the same target, and the floorplan check
after it. The release bars then passed on that layout, from the checkout of
the records commit 17aadb4 (below).

Three earlier builds of release 1.1 were made, none signed off. Commit
74a0647 (run final-5) missed the core clock's insertion at ss by 0.014 ns
and left 11 edges over capacity (``runs/cts-5.rst``, ``runs/route-5.rst``,
``runs/signoff-6.rst``). Commit 434d44e (run final-9) met every clock
target and left 7 edges at seed 1, but 21 at seed 2 (``runs/route-6.rst``,
``runs/signoff-10.rst``). Commit 20d1468 (run final-10) left 8 edges and was
routed past them with ``ROUTE_OVERFLOW_ALLOWED=8``; its whole sign-off
passed (``runs/signoff-11.rst`` to ``runs/signoff-15.rst``).

What was built
--------------

In a fresh clone of e9975c2, on 8 cores:

.. code-block:: text

   env -i PATH=... PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=<empty> NUM_THREADS=8 make signoff
   make check

``make signoff`` ran every stage from the RTL, the hand-off reports and the
Liberty comparison, ``signoff run signoff/barrow_acq.toml -j 8 --record``
(signoff-16), the clock report and the own checks, and exited 0 after 30
minutes. Synthesis and the tree stage came out identical to those of
final-10. The layout was then moved to the build folder of the records
checkout, where the release bars ran.

What changed since the build of 20d1468
---------------------------------------

* The route stage routes the clock nets in detail first, on its own global
  route, and keeps only their wires. OpenROAD's global router then routes
  the signal nets around them, timing-driven, with the same layer
  adjustments, and the overflow gate judges that route; detailed routing
  follows its guides. The layout tool's own global router stopped after 6
  of 100 rounds with 8 edges over; OpenROAD's leaves none on the release's
  seed (``runs/route-trials-13.rst``, ``tools/README.rst``).
* The ECO sizes up the drivers of routed nets whose slowest load is over
  0.6 ns at ss, and repairs setup and hold again, up to two more rounds, on
  the extraction of its own new routes while ss setup is missed.

What passed
-----------

* ``SIGNOFF PASS barrow_acq: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, record`` (signoff-16, in the clone); setup +0.210 ns,
  hold +0.102 ns, IR drop 0.164%, power 80.693 mW.
* Global route: ``route: 0 gcell edges over capacity, 0 allowed``.
* ``check-reports: PASS (12 reports)``; ``liberty-compare`` largest
  difference 0.368 ns at ss, 0.194 at tt, 0.125 at ff.
* ``make clock-report``: every clock at every corner; ``clk_core`` 0.367 /
  3.449 ns at ss (3.285 without the derate), 0.239 / 1.934 at tt, 0.166 /
  1.290 at ff.
* Own checks: x-propagation, wake (4 cycles), reset arcs (829 pins), scan
  (8 chains, 14,944 flops), transfer pair, gated clocks, floorplan.

Release bars
------------

``signoff run signoff/barrow_acq.toml -j 8 --release`` on this layout, from
the checkout of the records commit 17aadb4 (``runs/signoff-17.rst``), ended:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 31 passed; not applicable: frozen, rebuilt, levels

What is open
------------

* Over placer seeds 1 to 9, the route stage leaves 0 edges over on eight
  and 2 on seed 5 (``signoff/pending``). Only seed 1 was routed in detail.
* A dozen signal nets detour 0.8 to 1.5 mm round the gaps. On the ECO's
  extraction the worst setup path runs through one of them; in sign-off the
  worst is the filter's ``u_mf.duo_re_q[6][11]``, as on final-10. Why
  OpenROAD's model counts the pin rings fuller than the layout tool's was
  not traced.
* The core clock's insertion at ss has 51 ps to spare.
