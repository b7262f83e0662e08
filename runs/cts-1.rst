cts-1: clock trees at two corners
=================================

The first tree was built at the slow corner alone, and hold was not repaired.
Its skew report paired the flop ``u_clkctl.closed_q`` on the ungated root
(3.45 ns) with the clock pin of the sleep gate that it enables (0.67 ns):

.. code-block:: text

   Clock clk_core
      3.45 source latency u_clkctl.closed_q$_DFFE_PP1P_/CLK ^
     -0.67 target latency u_clkctl.u_sleep_gate.u_cell/CLK ^
      3.11 setup skew

That pair is a clock-gating check with 8.1 ns of slack, and the gate's pin is
no sink of the tree. Over the register and SRAM clock pins the tree spread by
0.10 ns, so ``closed_q`` was balanced with the gated flops as it must be for
the reset synchronizer beside it. Bounding the tree with ``-max_skew`` made
the builder balance the gate's own pin too, and every sink of ``clk_core``
came 0.3 ns later, so the bound was left off.

The stage now times two scenes in one session, each with its own mode, since
the constraints derate the SRAM by corner. Setup is repaired at
ss_100C_1v60 and hold at ff_n40C_1v95 with 0.1 ns kept in hand. The fast
scene reads a copy of the SRAM view that differs only in its library name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at ss (ns)
     - 0.98
     - 0.98
   * - hold WNS at ff (ns)
     - not timed
     - 0.10
   * - hold WNS at ss (ns)
     - -0.23
     - met
   * - clk_core latency at ss, late (ns)
     - 3.05 to 3.47
     - 3.05 to 3.47

The latency above came from set_wire_rc alone. On the routed tree the kit's
maximum extraction rules gave 3.90 to 4.95 ns, so the tree stage now
estimates with those rules (run final-1).
