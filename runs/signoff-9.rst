signoff-9: whole sign-off with a driver for the test mux copies
===============================================================

``signoff run signoff/barrow_acq.toml -j 8 --record`` on the layout of run
final-8 (commit 60227bc, placer seed 1, built with
``ROUTE_OVERFLOW_ALLOWED=7``), 20 minutes on 8 cores:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   FAIL  clocks       19 of 21 items passed
         fail slew/func/tt_025C_1v80: 150.15 ps (at most 150), u_cap2.dout_q[0]$_DFF_P_/CLK; 24 of 14944 pins over
         fail slew/shift/tt_025C_1v80: 150.15 ps (at most 150), u_cap2.dout_q[0]$_DFF_P_/CLK; 24 of 14944 pins over
   SIGNOFF FAIL barrow_acq (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record
   figures: ... setup_slack_ns=0.3459 hold_slack_ns=0.11114 power_mw=80.843 ...

The slew on the APB test mux copies that failed signoff-8 passed. The
project's clock report passed every clock at every corner (``clk_core``
3.467 ns with the derate at ss, skew 0.568 ns).

Cause
-----

The 24 pins over are the read registers of ``u_cap2`` on one leaf,
``clkbuf_leaf_6__00513_``, a clkbuf_16 with 32 registers along the macro's
data edge. On the extracted wires of the layout of commit 782eccd that leaf
already gave 0.249 ns at ss, the worst of all clock pins there, and it
passed at tt then. Here it came to 150.15 ps at tt. The builder's own slew
aim is far above this, so the leaves' slew at tt is left to chance.

Fix
---

The ECO stage now reads each clock leaf's slew at ss on the extracted wires
and gives a leaf over 0.21 ns a clkbuf_16 twin on the same input net for the
farther half of its registers (commit 434d44e). The lane 3 pin that failed
signoff-7 read 0.224 ns at ss, so 0.21 ns keeps some margin. On final-9 it
split three leaves, ``clkbuf_leaf_6__00513_`` (0.225 ns) among them. A
version at the tree stage, on the placement estimate, split 169 leaves at
0.19 ns and put the tree's latest sink at 3.325 ns, so it was not kept. The
result is ``runs/signoff-10.rst``.
