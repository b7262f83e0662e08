signoff-1: first whole sign-off run
===================================

The first whole run was made on the layout that the flow built from commit
7c9c3c3 in a clean checkout (synthesis to GDS in 71 s, with
``ROUTE_OVERFLOW_ALLOWED=1000``, since global route left 157 edges over
capacity). It took 18 minutes on 8 cores. The checkout lay outside the
project's usual place, so the lock check had nothing to compare.

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 36055 of the 74000 cells planned
   PASS  bench        18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  lvs          8 of 9 items passed
           fail gds/macros: 1 macros differ from their own GDS files
   FAIL  slack        59 of 69 items passed
           fail hold/shift/ss_100C_1v60: -2.482 ns, u_sleep.u_trim.u_link_sync.stage2_q to
                u_fll.u_trim.u_echo_sync.stage1_q; 64 of 30192 endpoints miss
           fail output_setup/shift/ss_100C_1v60: -8.9163 ns, rst_sleep_n to apb_pslverr
   FAIL  clocks       19 of 21 items passed
           fail port_skew/shift/ss_100C_1v60/clk_scan: 2.6021 ns (at most 1.2)
   FAIL  electrical   21 of 28 items passed
           fail slew/func/ss_100C_1v60: 44 pins over; worst
                u_lane[4].u_logic.u_history_gate.u_cell/SCE 1.407 ns (at most 0.75)
           fail port_buffers: 83 ports meet logic with no buffer or pad between
   FAIL  antenna      0 of 1 items passed
           fail nets: 6 nets break an antenna rule: scan_in[2] on met4 ...
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 236 crossings with no [[crossing]] entry
   FAIL  structure    5 of 6 items passed
           fail unread_input: 10 unread inputs not listed
   ERROR power, ir    the workload ran clk_sleep at 600 ns, and func signs it off at 30518 ns

Functional mode met setup and hold at all three corners. Every failure but
one came from shift mode, the scan enable, the ports, or the configuration:

* LVS: the GDS writer had kept the SRAM's LEF abstract instead of its GDS.
  Forcing the GDS views gave an SRAM cell equal to the kit's on every layer.
* Crossings, unread inputs and power: the sign-off configuration now lists
  the transfer levels as synchronisers and the transfer words as qualified,
  allows the reserved ``CONFIG`` bits unread, and takes power from the
  workload run at the real sleep period.
* Shift mode: every domain runs on ``clk_scan`` there, but the three domain
  trees differ by up to 2.6 ns at ss, so crossing paths miss hold and the
  APB port registers stand far from the mean arrival. A reset also reached
  ``apb_pslverr`` through the bypass and the partner flag within one cycle
  against budgets of 20 ns on each side. The functional ports and resets now
  take a quarter of the scan period in shift mode, and the trees are to be
  balanced at the test muxes.
* ``scan_en`` had no buffer tree worth the name (1.4 ns of slew at ss), no
  port had a buffer, and six ``scan_in`` nets broke the antenna rule on the
  routed wires, although the router's own check after global route was clean.
* The mutant check caught 25 of 30 with the bench of that commit; two more
  tests followed (see the bench's test-mode and sleep-reset checks).
