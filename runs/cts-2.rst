cts-2: clock report and tree of clk_core
========================================

The clock report read no wires. OpenROAD's extraction reaches the timer only
through a SPEF, and the report never wrote one, so its arrivals counted pin
loads alone (``Found 49045 unannotated drivers``). Its SRAM clock pins were
lost as well, because the constraints set ``sram`` to a Liberty cell and the
report compared instance masters with that. The report now writes and reads
the SPEF, stops where most nets have no parasitics, and counts 14,336 sinks on
``clk_core``. On the final DEF of final-1 it then gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew before (ns)
     - Insertion before (ns)
     - Skew with wires (ns)
     - Insertion with wires (ns)
   * - ss_100C_1v60
     - 0.998
     - 3.869
     - 0.269
     - 5.167
   * - tt_025C_1v80
     - 0.498
     - 2.058
     - 0.204
     - 2.873
   * - ff_n40C_1v95
     - 0.314
     - 1.361
     - 0.140
     - 1.886

Run on the tree stage's DEF, which has no wires, the report now stops with
``FAIL: no parasitics were extracted``. It first read the SPEF left by the
last routed run there, so it removes that file before writing its own.

The skew of 0.998 ns came from a chain of fifteen ``clkbuf_4`` that the
builder put on the ungated root to balance the sleep-gated tree. With wires
the two agree within 0.3 ns. The real miss is insertion, 1.7 ns over the
target at ss.

Changes to the tree stage:

* the test muxes, the sleep gate, the lanes' history gates and the filter's
  window gate are moved to the centre of the clock pins behind them before
  the tree is built (the sleep gate had been placed at (709, 1284), next to
  its enable logic);
* ``clk_core`` enters at the foot of the south row's column gap nearest the
  middle of the core, (804, 0), in place of (94, 0), which takes the
  repeater between the port buffer and the mux off every path;
* one round of ``repair_clock_tree`` after the tree;
* ``cts_clock.rpt`` gives the spread of each clock over its register and
  SRAM clock pins in both scenes.

A history register's path at ss on the estimates of the tree stage:

.. code-block:: text

   0.416  7.082 v clkbuf_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.612  7.694 v u_clkctl.u_core_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)
   0.332  8.026 v u_clkctl.u_sleep_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.393  8.419 v clkbuf_0__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   0.401  8.820 v clkbuf_2_1__f__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   0.426  9.247 v clkbuf_leaf_2__00513_/X (sky130_fd_sc_hd__clkbuf_16)
   0.384  9.631 v u_lane[1].u_logic.u_history_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.409 10.040 v clkbuf_0__00517_/X (sky130_fd_sc_hd__clkbuf_16)
   0.396 10.435 v clkbuf_2_1_0__00517_/X (sky130_fd_sc_hd__clkbuf_16)
   0.395 10.831 v clkbuf_3_4__f__00517_/X (sky130_fd_sc_hd__clkbuf_16)
   0.396 11.227 v clkbuf_leaf_62__00517_/X (sky130_fd_sc_hd__clkbuf_8)

Eleven stages of about 0.4 ns each at ss. The history registers of a lane
lie 600 um or more from the middle of the core, so two levels lead to each
history gate and four follow it. Larger leaf clusters (``-sink_clustering_size
40 -max_slew 0.22``) left the depth as it was and were not kept, and
``-clone_clock_gates`` made the tree 0.2 ns later. ``repair_clock_tree`` took
the worst register slew from 274 ps to 243 ps and 0.015 ns off the skew.

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Tree of final-1, 554 rows
     - After
   * - clk_core arrivals at ss (ns)
     - 4.71 to 4.83
     - 4.57 to 4.67
   * - setup WNS at ss (ns)
     - not repaired
     - 0.24
   * - hold WNS at ff (ns)
     - not repaired
     - 0.10

On the routed layout of final-2 the report gives 5.301 ns of insertion and
0.553 ns of skew at ss, so the target of 3.5 ns is not met. Meeting it would
need about three stages fewer on the history paths, for instance a history
gate beside each cluster of its registers, or the lanes' history kept close
to the middle of the core. Neither was tried.
