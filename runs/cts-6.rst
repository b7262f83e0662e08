cts-6: trimming the padding in front of the root gates
======================================================

Release 1.1 read 3.514 ns of ``clk_core`` insertion at ss with the 5% late
derate (3.346 ns without) against 3.5 ns. Its latest path ran through two
buffers that the tree builder had put between the test mux and lane 2's
sleep gate to balance that gate's tree against the deeper ones:

.. code-block:: text

   u_clkctl.u_core_mux.u_cell/A0       mux2_8      arr 0.040  stage 0.307
   clkbuf_leaf_0__00527_/A             clkbuf_8    arr 0.347  stage 0.341
   clkbuf_leaf_3__00527_/A             clkbuf_8    arr 0.688  stage 0.255
   u_lane[2].u_sleep_gate.u_cell/CLK   sdlclkp_1   arr 0.943  stage 0.344
   (four levels of clkbuf_16)
   u_lane[2].u_logic.word_data_q[14]/CLK  sink    arr 3.346

At the tree stage the same layout's latest sink was behind lane 4's sleep
gate and three such buffers, 3.343 ns. Every gate stands beside the mux, so
the buffers in front of a gate are pure delay, sized from the builder's own
wire model, and they overshoot.

Fix
---

The tree stage now times each root gate's tree after the builder and moves
each gate up its chain of buffers as far as the bound allows: the latest
sink of the deepest tree hung on the mux itself (lane 1's history gate,
depth 2.786 ns behind its clock pin) or of the registers on the mux's own
tree, whose single-load padding buffers go first while they come later
than every gate can. A gate keeps a buffer that puts it up to 20 ps past
the bound. The twelve gates are sized to sdlclkp_4. Both judged on placer
seed 1 of release 1.1's placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage at ss (ns)
     - Routed (clock report, ss)
   * - release 1.1
     - none
     - 3.032 to 3.343
     - 3.514 with derate, skew 0.351
   * - trim1
     - gates moved up their chains (2 gates)
     - 2.874 to 3.290
     - not routed
   * - trim2
     - and the mux's own registers' padding (one buffer) first
     - 2.874 to 3.274
     - not routed
   * - trim4
     - trim2 with sdlclkp_4 gates (4 gates moved, 2 buffers removed)
     - 2.837 to 3.234
     - 3.487 with derate (3.321 without), skew 0.559; kept
   * - bt
     - trim4 on the placements of ``runs/route-6.rst`` trial pB
     - 2.89 to 3.37 over seeds 1 to 4 (bound 3.366 at seed 1)
     - not routed; lane 1's history tree is 0.16 to 0.23 ns deeper there
   * - clk1 tied
     - port 1's clock of every macro tied low in the SRAM wrapper, which
       would take the eight farthest sinks out of the tree
     - not built
     - synthesis of the changed RTL came out 2,625 µm² larger, which the
       outline formula turns into a die of 3,464,194 µm², over the locked
       3,460,000 µm²; the change was reverted

The build of commit 782eccd (layout run final-6) gave the tree stage of
trim4 exactly and met the clock report at ss (3.487 ns with the derate,
3.321 without, skew 0.559 ns, latest sink ``u_lane[2].u_ram.u_macro/clk1``),
but its whole sign-off failed on clock slew at tt (``runs/signoff-7.rst``).
Commit 5774a55 adds the move of far registers to a nearer leaf (layout run
final-7: 3.470 ns with the derate, skew 0.539 ns; ``runs/signoff-8.rst``),
and commit 60227bc a driver for the copies of the APB test mux. The build
of 60227bc (layout run final-8) has the tree stage at 2.824 to 3.235 ns and
this clock report:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14336  0.568    0.600  3.467  3.500   3.302  pass
   clock tt_025C_1v80   clk_core   14336  0.347    0.600  1.940  3.500   1.847  pass
   clock ff_n40C_1v95   clk_core   14336  0.225    0.600  1.282  3.500   1.221  pass
   clock path  clk_core: latest sink u_lane[2].u_ram.u_macro/clk1 at 3.302 ns
     u_clkctl.u_core_mux.u_cell/A0       mux2_8      arr 0.039  stage 0.368
     clkbuf_leaf_1__00527_/A             clkbuf_8    arr 0.407  stage 0.267
     u_lane[2].u_sleep_gate.u_cell/CLK   sdlclkp_4   arr 0.674  stage 0.333
     clkbuf_0__00518_/A                  clkbuf_16   arr 1.007  stage 0.437
     clkbuf_2_0_0__00518_/A              clkbuf_16   arr 1.444  stage 0.414
     clkbuf_3_0_0__00518_/A              clkbuf_16   arr 1.859  stage 0.454
     clkbuf_4_2__f__00518_/A             clkbuf_16   arr 2.312  stage 0.585
     clkbuf_leaf_19__00518_/A            clkbuf_8    arr 2.898  stage 0.404
     u_lane[2].u_ram.u_macro/clk1        sink        arr 3.302

The ECO of commit 434d44e (layout run final-9, ``runs/signoff-9.rst``)
splits three slow leaves and leaves this report unchanged at every corner.

Insertion now meets at ss with 33 ps to spare, and skew has 32 ps. Both
margins are thin: the trim helps only where the bound sits low, other placer
seeds put lane 1's history tree deeper, and the latest sink is an unused
port's clock pin (row V5), which the die limit keeps in the tree.
