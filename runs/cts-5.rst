cts-5: the core clock from a stage budget
=========================================

Release 1.0 read 4.144 ns of ``clk_core`` insertion at ss with the 5% late
derate (3.946 ns without) against 3.5 ns. Its deepest path had nine cells:
a root buffer at the pin, the test mux at the centre, two trunk buffers,
the history gate and four levels behind it:

.. code-block:: text

   clkbuf_0_clk_core/A                          clkbuf_16   arr 0.048  stage 0.439
   u_clkctl.u_core_mux.u_cell/A0                mux2_4      arr 0.487  stage 0.425
   clkbuf_0__00522_/A                           clkbuf_16   arr 0.912  stage 0.430
   clkbuf_leaf_0__00522_/A                      clkbuf_16   arr 1.342  stage 0.578
   u_lane[0].u_logic.u_history_gate.u_cell/CLK  sdlclkp_4   arr 1.919  stage 0.457
   (four levels of clkbuf_8, clkbuf_16 and clkbuf_4)
   u_lane[0].u_logic.history_q[140][7]/CLK      sink        arr 4.144

Each attempt below was judged at the tree stage with the flow's estimate at
ss (the kit's maximum extraction rules, derate included, ``cts_clock.rpt``
and ``cts_clock_path.rpt``), and the chosen ones on the routed layout with
the clock report (``make clock-report``, extracted wires). Unless a row says
otherwise the placer seed is 9 and the floorplan is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage at ss (ns)
     - Note
   * - c1
     - one history gate for every 24 registers (430 gates, each with its own
       copy of the enable register), test mux moved to the pin
     - 3.935 to 4.129
     - the builder moved the mux back to the centre, so the port drove
       880 µm of wire (0.60 ns); the filter's window gate behind the sleep
       gate became the deepest branch; 21,700 µm² more cells, which the
       outline formula turns into a die over the locked 3,460,000 µm²
   * - c1b
     - c1 with the gates left to the builder
     - 3.892 to 4.155
     - six levels of root tree above the 430 gates
   * - c3a3
     - history as in 1.0; the window gate folds in the sleep stop; mux
       locked at the pin
     - 3.577 to 3.765
     - kept
   * - c3a2, c3a1
     - c3a3 with gate copies by the builder; with the single gates marked
       as leaves
     - 3.717 to 3.870; failed
     - leaves of 2,064 registers gave 29.7 ns slews
   * - c3b
     - c3a3 with every root gate locked beside the mux (seeds 9, 1, 2)
     - 3.528, 3.686, 3.623 (latest)
     - kept: the root buffer and the trunk buffers leave every branch
   * - x1 (f1)
     - c3b with the mux sized to mux2_8, tree without clkbuf_4
     - 3.308 to 3.432
     - routed: 3.625 ns with derate, 3.453 without; kept
   * - x3 (f2)
     - x1 with non-default rules on the upper half of the tree
     - 3.297 to 3.444
     - routed: 3.752 ns, skew 0.369 ns; not kept
   * - xc
     - x1 with the buffers' load held to 0.15, 0.10 or 0.05 of their limit
     - 3.597, 4.372, 6.674
     - not kept
   * - c5, c6
     - each lane with a sleep gate of its own; the clock controller's root
       registers beside the mux
     - 3.503 to 3.631 over four seeds
     - the builder padded the deepest branch with up to three buffers
       between the mux and its gate
   * - x5
     - c5 with the buffers between the mux and its sinks removed
     - 0.526 to 3.706
     - the root registers lost their delay (3.18 ns skew); not kept
   * - x6, g1 to g4
     - lane sleep gates, root registers where the placer puts them
       (seeds 9, 1, 2, 3, 4)
     - 3.507, 3.343, 3.576, 3.370, 3.495 (latest)
     - kept, with seed 1

Three structural combinations were taken to a routed layout: the mux and
root gates at the pin (f1, 3.625 ns), that with non-default rules on the
trunk (f2, 3.752 ns), and that with a sleep gate for each lane (seed 9:
3.850 ns; seed 1: 3.514 ns). The release takes the last at seed 1. Its
clock report at ss:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14336  0.351    0.600  3.514  3.500   3.346  miss
   clock path  clk_core: latest sink u_lane[2].u_logic.word_data_q[14]/CLK at 3.346 ns
     u_clkctl.u_core_mux.u_cell/A0       mux2_8      arr 0.040  stage 0.307
     clkbuf_leaf_0__00527_/A             clkbuf_8    arr 0.347  stage 0.341
     clkbuf_leaf_3__00527_/A             clkbuf_8    arr 0.688  stage 0.255
     u_lane[2].u_sleep_gate.u_cell/CLK   sdlclkp_1   arr 0.943  stage 0.344
     clkbuf_0__00518_/A                  clkbuf_16   arr 1.287  stage 0.559
     clkbuf_2_0_0__00518_/A              clkbuf_16   arr 1.845  stage 0.449
     clkbuf_3_1__f__00518_/A             clkbuf_16   arr 2.294  stage 0.554
     clkbuf_leaf_9__00518_/A             clkbuf_16   arr 2.848  stage 0.498
     u_lane[2].u_logic.word_data_q[14]/CLK  sink     arr 3.346

That is 0.014 ns over the target. What limits it: the builder balances the
twelve gated branches by putting buffers between the mux and the gates, and
two of them (0.60 ns) stand in front of the branch that ends latest on the
routed layout, whose tree stage it misjudged; behind the gate, the root
buffer and the two branch levels to the far lanes drive long wires at 0.45
to 0.56 ns each where the budget allows 0.42. The routed layout reads 0.17
to 0.34 ns over the tree stage, more than the 0.13 ns that release 1.0 gave.
The target stays in ``signoff/pending``.
