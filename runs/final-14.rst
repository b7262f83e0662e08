final-14: release 1.6, a new run of the whole flow
===================================================

Release 1.6 mends the wake of a parked block by ``rst_core_n`` across a short
``rst_sleep_n`` (the release 1.6 plan). The clock controller loses its parked
register and gains the shown gate and a two-stage run echo, and the sleep
unit gains a synchronizer, so release 1.6 is a new run of the flow on its
patched copy in ``build/rel16``, as releases 1.4 and 1.5 were. The record
follows the layouts from the first patch to the one that ``make signoff``
builds. All runs used 4 threads; the flow's layouts have come out the same
at 4 and 8 threads since release 1.4.

The first patch
---------------

The first patch (the gate itself and a one-edge run echo, with the rebuild
waking the core through the waking state) reached GDS at release 1.5's seed
4 with the core clock at 0.527 / 3.443 ns (skew / insertion at ss) and
setup +0.190 ns on the flow's extraction. Sign-off's electrical check
(``build/so16_lt``, not kept) read 0.7735 ns of slew at ``_46523_/B1`` and
``load_slew6002/A``, against 0.75 ns. Their net, 736 µm of routed wire, was
driven by an ``or2_4``, the largest ``or2``; the flow's extraction read
0.749 ns there before and after the ECO, and the slow-load step could not
size the driver up. That step now hands the loads of such a driver to a
``buf_8`` placed on it (commit 36ff460). On the next layout it buffered that
net alone.

The release patch
-----------------

A layout of an intermediate patch (the rebuild keeping ``run`` low while
``slp_req`` is high, still with the gate itself and the one-edge echo) was
built at seed 4 and superseded before it was measured.

The review of the first patch and the bench written for it changed the RTL
again (design review rows AP1 to AP9): the sleep unit sees a twin of the
gate that the core's reset clears, the run echo is two root edges late, and
the rebuild keeps ``run`` low while ``slp_req`` is high. On that netlist
(15,006 registers) seed 4 missed the core clock's targets, and seeds 1 to 3
met them, each to GDS:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_core`` at ss, skew / insertion (ns)
     - Latest sink
     - Setup at ss, the flow's extraction (ns)
   * - 1
     - 0.589 / 3.414
     - lane 1's history
     - +0.090
   * - 2 (kept)
     - 0.329 / 3.264
     - ``u_cap0``'s clock pin
     - +0.250
   * - 3
     - 0.506 / 3.402
     - ``u_cap2``'s clock pin
     - +0.110
   * - 4
     - 0.893 / 3.642 (miss)
     - ``u_mf.rd_en_q``
     - +0.210

At seed 4 the latest sink sat behind six buffer levels of the sleep gate's
tree, whose estimate at the tree stage was 3.28 ns and whose routed arrival
was 3.469 ns. Seeds 5 and 6 were not run. Release 1.6 places with seed 2
(``eco.mk``), which leaves 271 ps of skew and 236 ps of insertion to spare.
The kept layout's DEF is byte for byte the trial's at seed 2 in its own
folder. The place stage's stamp did not cover the seed, so a trial folder
copied from the release's kept the old placement; the seed is now an input
of that stage (commit 6d891aa), and the trials above removed the copied
placement first.

At seed 2 the slow-load step buffered two drivers with no stronger size, an
``and2_4`` (0.608 ns) and an ``or3_4`` (0.667 ns), and sized up 19 others.

Figures
-------

From the flow's own reports (``eco_after.rpt`` and ``make clock-report``) of
the kept layout. The sign-off figures are in ``runs/signoff-31.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-13 (release 1.5)
     - final-14 (release 1.6)
   * - registers
     - 15,002
     - 15,006
   * - die (µm²)
     - 3,459,993
     - 3,459,993
   * - worst setup slack at ss, the flow's extraction (ns)
     - +0.020
     - +0.250
   * - worst hold slack at ff (ns)
     - +0.100
     - +0.110
   * - global route overflow (the guides' global route)
     - 0
     - 0
   * - design area (µm², macros included)
     - 2,941,239
     - 2,938,141
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.517 / 3.451
     - 0.329 / 3.264
   * - ``clk_core`` at tt and ff, skew / insertion (ns)
     - 0.302 / 1.911, 0.198 / 1.265
     - 0.210 / 1.818, 0.140 / 1.207
   * - ``clk_apb`` at ss, skew / insertion (ns)
     - 0.044 / 1.878
     - 0.030 / 1.855
   * - ``clk_sleep`` at ss, skew / insertion (ns)
     - 0.026 / 2.097
     - 0.032 / 2.107

Not checked: seeds 5 and 6, and seeds 1 and 3 beyond the flow's own
reports.
