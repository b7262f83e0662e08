signoff-2: whole sign-off on the revised floorplan
==================================================

The second whole run was made on the layout that the flow built from commit
e5be992 in a clean checkout beside the project, so the lock was compared this
time. Global route left 10 edges over capacity, which the run passed with
``ROUTE_OVERFLOW_ALLOWED``. The run took 19 minutes on 8 cores.

.. code-block:: text

   PASS  lock, design, size, structure, grid, bench, equiv, macros, routing,
         parasitics, corners, placement, crossings, coverage, power,
         constrained, exceptions, sdc, lvs, ir, gatesim, drc, mutants,
         goals, faults
   FAIL  antenna      fail nets: 6 nets break an antenna rule: scan_in[3] on met4
                      at u_lane[2].u_logic.history_q[167][2]/SCD (ratio 7030.69,
                      at most 2773.88) ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 96 pins over; worst
                      u_lane[3].u_logic.u_history_gate.u_cell/SCE 1.092 ns
                      fail port_buffers: 99 ports meet logic with no buffer
   FAIL  slack        fail hold/shift/ss_100C_1v60: -2.367 ns, 62 of 30192
                      endpoints; fail output_hold/shift/ss_100C_1v60: -2.2139 ns
   FAIL  clocks       fail port_skew/shift/ss_100C_1v60/clk_scan: 2.9778 ns
                      (at most 1.2)
   FAIL  rtl          fail registers: 370 of 13945 registers' next states
                      differ from the RTL; 1000 registers of the RTL have no
                      partner: u_lane[4].u_logic.prod_re_q[58] ...
   ERROR record       runs/signoff.csv has no row for barrow_acq
   figures: power_mw=80.646 setup_slack_ns=0.38303 hold_slack_ns=-2.367

Against signoff-1, the LVS, crossing, structure, power and IR items now
pass: the SRAM is streamed from its GDS view, the transfers' levels and
words are listed, the reserved bits are allowed, and the workload runs the
sleep clock at its real period. The mutant check catches 27 of 30 and 17 of
20 in control logic.

The RTL comparison newly failed. The lanes' product registers are a
two-dimensional array, which the RTL reader flattens (``prod_re_q[58]``) and
synthesis keeps by row and column (``prod_re_q[0][0]``), so the comparison
found no partner for them, and could not pair the 370 registers that they
feed. The first run had paired them, through output nets that the hold
repair of this layout renamed. The equivalence checker proves this routed
netlist equal to the RTL (``make equiv EQUIV_DB=.../final/barrow_acq.odb``,
65 s), so those arrays are now listed as moved registers, as the checker's
own note suggests.

The other failures are the flow's: the ``scan_en`` net has no buffer tree,
no port has a buffer, the routed ``scan_in`` nets break the antenna rule,
and shift mode is neither balanced nor repaired for hold.
