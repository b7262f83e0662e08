signoff-7: whole sign-off of the trimmed clock tree
===================================================

``signoff run signoff/barrow_acq.toml -j 8 --record`` on the layout of run
final-6 (commit 782eccd, placer seed 1, built with
``ROUTE_OVERFLOW_ALLOWED=6``), 40 minutes on 8 cores:

.. code-block:: text

   FAIL  clocks       19 of 21 items passed
         fail slew/func/tt_025C_1v80: 153.63 ps (at most 150), u_lane[3].u_logic.history_q[62][5]$_DFF_P_/CLK; 5 of 14944 pins over
         fail slew/shift/tt_025C_1v80: 153.63 ps (at most 150), u_lane[3].u_logic.history_q[62][5]$_DFF_P_/CLK; 5 of 14944 pins over
   SIGNOFF FAIL barrow_acq (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record
   figures: ... setup_slack_ns=0.32235 hold_slack_ns=0.047284 power_mw=80.883 ...

Every other check passed, setup and hold included. The project's clock
report on the same layout passed every clock at every corner (``clk_core``
3.487 ns with the derate at ss, skew 0.559 ns).

Cause
-----

The leaf ``clkbuf_leaf_9__00524_`` of lane 3's history tree stood at
(719, 109) µm with four registers at (774 to 780, 60 to 73) µm and a fifth,
``history_q[62][5]``, at (1,092, 457) µm, 720 µm of wire away. The tree
builder had put it there, and the tree stage already showed it. At ss the
flow's own estimate gave that pin 0.224 ns, 60th of 14,960 clock pins,
because the leaf is a clkbuf_16 with a light load.

Fix
---

The tree stage now moves a register that hangs more than 300 µm from its
leaf to the nearest leaf of the same gate's tree (commit 5774a55). At seed 1
it moved 12 registers, ``history_q[62][5]`` among them, to a leaf 40 µm
away. The tree stage's latest sink stayed at 3.234 ns, and global route
left 7 edges over capacity. A threshold of 150 µm moved 105 registers and
put the latest sink at 3.281 ns, so it was not kept. The result is
``runs/signoff-8.rst``.

The figures of this run went into ``runs/signoff.csv`` and were replaced by
those of signoff-8.
