final-12: release 1.4, a new run of the whole flow
====================================================

Release 1.4 mends six defects of release 1.3 (the release 1.4 plan). The
command receiver moves from the sleep-gated core clock to the ungated root,
which the ECO stage cannot carry, so release 1.4 is a new run of the
flow on the patched copy in ``build/rel14``, at the flow's own placer seed
1. The record follows the run from its first try to the layout that
``make signoff`` builds from commit 17e6156, after the floorplan learnt to
keep the die within its limit. Layouts of the same netlist and seed came out
equal at 3 and at 8 threads (DEFs equal but for their header).

The first try
-------------

The first release 1.4 patch, before the review of rows AL1 to AL5, reached
GDS with no gcell edge over capacity, but the core clock missed its insertion
target at ss:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14362  0.437    0.600  3.633  3.500   3.460  miss
   clock path  clk_core: latest sink u_lane[2].u_logic.history_q[13][8]$_DFF_P_/CLK at 3.460 ns

The tree stage's trim record gave the cause, in two parts.

* Lane 2's history tree was 2.906 ns deep (2.830 for the deepest in
  release 1.1). The placer had spread lane 2's 2,064 history registers over
  1,052 x 1,066 µm of the east half, where release 1.1 kept them within
  438 x 413 µm, and the builder gave that tree a sixth level.
* The test mux's own sinks came to 3.268 ns (3.083 in release 1.1). They now
  include the 49 registers of the command receiver, whose flag and ``KI`` and
  ``KP`` copies the placer put 0.9 to 1.5 mm north of the mux at the
  ``clk_core`` pin.

Placer seeds 2 to 4 of the same netlist bounded the trim at 3.307, 3.195 and
3.381 ns, and in two of them the mux's own sinks set the bound. A trial that
drove the receiver's registers from a ``clkbuf_16`` beside the mux did not
help: the builder still hung them 3.353 ns deep before the trim, and the bound
stayed at lane 2's history tree (3.321 ns). It was not kept.

The release patch
-----------------

The review's mends changed the netlist (``u_clkctl.parked_q``, the run
synchronizer reset to 1, and two registers of the command sender), and with it
the placer's draw. Over seeds 1 to 4 the trim bounds were 3.087, 3.083, 3.182
and 3.199 ns, and every layout met the clock targets:

.. list-table::
   :header-rows: 1

   * - Seed
     - Trim bound (ns)
     - ``clk_core`` at ss, skew / insertion (ns)
   * - 1
     - 3.087
     - 0.531 / 3.359
   * - 2
     - 3.083
     - 0.307 / 3.336
   * - 3
     - 3.182
     - 0.476 / 3.440
   * - 4
     - 3.199
     - 0.442 / 3.475

Every one of these layouts also left no gcell edge over capacity at global
route, and seeds 5 to 9, taken to global route only, none either.

The die limit
-------------

A sign-off run of seed 1 in a fresh clone of commit 60c0d76 (signoff-23) and
CI on the same commit then failed the floorplan check:

.. code-block:: text

   check: core 3367855 um2 for the formula's 3368147, die 3464194 um2 (limit 3460000)
   check: 14355 clk_core sinks centred at (1153, 722) um, clk_core pin at x 748 um
   MISS: die area 3464194 um2 is over the limit of 3460000
   MISS: clk_core is not in the south mouth nearest its sinks' centre

The floorplan sizes the core from the synthesized cell area at 45% starting
utilization, and release 1.4's netlist has 388 more cells than release
1.1's (36,447 against 36,059), so the die grew past the specification's
limit, which release 1.1 met with 1,407 µm² to spare. The wider die also
moved the middle of the core, and with it the sinks' centre, 15 µm east of
the point from which the two south mouths are equally near, where the check
allows about 10 µm. The sign-off run was stopped.

The floorplan now shrinks the core in steps of 100 µm² while the die is over
the limit (commit 17e6156). Release 1.4's die is 2,273.32 x 1,522.00 µm
(3,459,993 µm²) with 45.18% starting utilization, within the check's row
step, and release 1.1's floorplan is unchanged. On the new floorplan seeds 1
to 4 passed the floorplan check (sinks centred at x 1,144 to 1,145 µm) and
left no gcell edge over capacity, and seeds 5 to 9, taken to global route
only, none either. The core clock at ss:

.. list-table::
   :header-rows: 1

   * - Seed
     - Trim bound (ns)
     - ``clk_core`` at ss, skew / insertion (ns)
     - Setup / hold slack, the flow's extraction (ns)
   * - 1 (kept)
     - 3.238
     - 0.272 / 3.408
     - +0.050 / +0.120
   * - 2
     - 3.230
     - 0.532 / 3.542 (miss)
     - +0.190 / +0.120
   * - 3
     - 3.110
     - 0.436 / 3.353
     - +0.250 / +0.140
   * - 4
     - 3.207
     - 0.302 / 3.410
     - +0.240 / +0.130

Seed 1, the flow's own, is kept, and no other setting of the flow changed.
Seed 2's miss shows how little the tree's depth is held by the flow: one
seed in four of this floorplan takes the core clock past its insertion
target, as other seeds did for release 1.1 (``runs/cts-6.rst``).

Figures
-------

From the flow's own reports (``eco_after.rpt`` and ``make clock-report``),
release 1.1 rebuilt in ``build/flow``. The sign-off figures are in
``runs/signoff-24.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-11 (release 1.1)
     - final-12 (release 1.4)
   * - synthesized cells
     - 36,059
     - 36,447
   * - registers
     - 14,944
     - 14,993
   * - die (µm²)
     - 3,458,593
     - 3,459,993
   * - worst setup slack at ss, the flow's extraction (ns)
     - +0.060
     - +0.050
   * - worst hold slack at ff (ns)
     - +0.120
     - +0.120
   * - global route overflow
     - 0
     - 0
   * - design area (µm², macros included)
     - 2,937,060
     - 2,939,395
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.367 / 3.449
     - 0.272 / 3.408
   * - ``clk_apb`` at ss, skew / insertion (ns)
     - 0.061 / 1.801
     - 0.106 / 2.038
   * - ``clk_sleep`` at ss, skew / insertion (ns)
     - 0.020 / 2.177
     - 0.019 / 2.131

Not checked: seeds 2 to 9 were not signed off, and seeds 5 to 9 were not
routed in detail.
