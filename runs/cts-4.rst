cts-4: three attempts at the core clock's insertion delay
=========================================================

The core clock's insertion delay at ss was 5.218 ns against 3.5 ns on the
layout of run final-3. The target includes the 5% late derate, so the tree
may take 3.33 ns at ss before it. The final layout has read about 0.6 ns
more than the flow's estimate at the tree stage, so each idea was judged at
the tree stage, on a placement of the macro ring (``runs/route-4.rst``), with
the flow's estimate at ss on the kit's maximum extraction rules.

On the previous floorplan the tree stage read 4.10 to 4.38 ns. The history
registers of each lane, 2,064 behind one gate and 10,320 of the 14,336
sinks, passed the root buffer, the test mux, the sleep gate, two trunk
buffers, their history gate and five levels behind it. The tree builder
balances every other sink to that depth, with chains of up to seventeen
buffers in front of the clock controller's own registers.

Attempt 1: the macro ring
-------------------------

The floorplan puts the lanes' macros around the centre slot and the test mux
and gates at the centre of their sinks (run r1). Left free, the placer spread
each lane's history up to 800 µm along the channel arms next to its macro, so
the tree below each history gate stayed five levels deep:

.. code-block:: text

   clkbuf_0_clk_core/A                        clkbuf_16   arr 0.115
   u_clkctl.u_core_mux.u_cell/A0              mux2_2      arr 0.489
   u_clkctl.u_sleep_gate.u_cell/CLK           sdlclkp_2   arr 0.876
   clkbuf_0__00513_/A                         clkbuf_16   arr 1.241
   clkbuf_leaf_0__00513_/A                    clkbuf_16   arr 1.657
   u_lane[2].u_logic.u_history_gate.u_cell/CLK sdlclkp_1  arr 2.098
   (five levels of clkbuf_16 and clkbuf_4)
   u_lane[2].u_logic.history_q[100][3]/CLK    sdfxtp_1    arr 4.450

Larger leaf clusters with a slew aim of 0.22 ns, and copies of the history
gates, each made the tree slower (4.94 to 5.08 and 4.88 to 5.06 ns), because
slower edges lengthen every stage.

Attempt 2: a planned tree with compact histories
------------------------------------------------

Each lane's history was held in a box of the centre slot at 75% during global
placement, and the core tree was planned by script: the test mux at the pin,
the sleep gate at the centre, two trunk buffers, a spine buffer for each
quarter of the core, and two levels below each history gate from clusters of
32 registers split by location. The planned tree reached the history at
4.10 ns, because its stages took 0.6 to 0.85 ns each with slews of 0.4 to
0.9 ns where the builder's take 0.40 to 0.45 ns. With the history boxes and
the tree builder the tree stage read 3.68 to 3.80 ns, the best of all the
attempts, but the rest of each lane's logic gathered in the channel arms,
and global route left 7,379 to 11,204 edges over capacity. Neither change was
kept.

Attempt 3: the sleep stop folded into the history gates
-------------------------------------------------------

Each history gate now takes the ungated root, and its enable is the history
enable and the sleep gate's enable together (RTL change, checked by
``make check-history-clock``). The history registers pass one gate fewer,
and on the same floorplan the tree stage went from 4.23 to 4.34 ns to 3.89
to 4.02 ns.

.. list-table::
   :header-rows: 1

   * - Tree stage at ss (ns)
     - Earliest
     - Latest
     - Skew
   * - previous floorplan (final-3)
     - 4.102
     - 4.382
     - 0.280
   * - attempt 1, ring (r1)
     - 4.356
     - 4.507
     - 0.151
   * - attempt 2, history boxes with the builder (r3c)
     - 3.677
     - 3.802
     - 0.125
   * - ring with the release placement settings (r6)
     - 4.231
     - 4.343
     - 0.112
   * - attempt 3, fold, same settings (f1)
     - 3.893
     - 4.015
     - 0.123

What limits the tree is the depth behind the history gates and the long
wire from the pin: about nine stages of 0.40 to 0.45 ns at ss remain on the
deepest path, and the target allows about seven.

On the release layout (run final-4) the clock report read, with the 5% late
derate and without it:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14336  0.284    0.600  4.144  3.500   3.946  miss
   clock tt_025C_1v80   clk_core   14336  0.179    0.600  2.278  3.500   2.169  pass
   clock ff_n40C_1v95   clk_core   14336  0.135    0.600  1.512  3.500   1.440  pass

The target at ss stays open in ``signoff/pending`` with that figure.
