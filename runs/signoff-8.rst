signoff-8: whole sign-off with far registers moved
==================================================

``signoff run signoff/barrow_acq.toml -j 8 --record`` on the layout of run
final-7 (commit 5774a55, placer seed 1, built with
``ROUTE_OVERFLOW_ALLOWED=7``), 19 minutes on 8 cores:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 14 pins over; worst clone_3_u_clkctl_u_apb_mux_u_cell/A1 0.976 ns (at most 0.75), clone_2_u_clkctl_u_apb_mux_u_cell/A1 0.976 ns (at most 0.75)
         (the same in sleep and shift)
   SIGNOFF FAIL barrow_acq (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record
   figures: ... setup_slack_ns=0.19669 hold_slack_ns=0.005801 power_mw=80.859 ...

The clock slew at tt that failed signoff-7 passed. The project's clock report
passed every clock at every corner (``clk_core`` 3.470 ns with the derate at
ss, skew 0.539 ns).

Cause
-----

On the trimmed trees the builder copies the APB test mux into 13 leaves,
where release 1.1 had one. The test clock's balance then put a single
clkdlybuf4s50_2 on the scan-clock inputs of all 13 copies, spread over the
APB domain. The flow's repairs leave clock nets alone, so that net kept
0.98 ns of slew, and the late, slow edge put the APB registers' mean
shift-clock arrival 0.80 ns after the core's (4.826 against 4.022 ns at the
tree stage). The copies were there on final-6 too, whose sign-off passed
this check, so the slew there was under the limit by chance.

Fix
---

Where the builder has copied a test mux, a clkbuf_8 at the copies' centre
now drives their scan-clock inputs, and the delay chain stands in front of
it (commit 60227bc). At the tree stage the APB registers' mean arrival in
shift came to 4.230 ns against the core's 4.022 ns. The result is
``runs/signoff-9.rst``.

The figures of this run went into ``runs/signoff.csv`` and were replaced by
those of signoff-9.
