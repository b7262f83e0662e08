final-13: release 1.5, a new run of the whole flow
===================================================

Release 1.5 mends two defects of release 1.4 at the command link and the
transfer senders (the release 1.5 plan). The command link's registers change
and a loop link is added on the ungated root, so release 1.5 is a new run of
the flow on its patched copy in ``build/rel15``, as release 1.4 was. The
record follows the layouts from the first patch to the one that ``make
signoff`` builds from commit 59ac50d (signoff-28). The kept layout came out
byte for byte the same at 4 and at 8 threads.

The core clock
--------------

The first patch (a four-phase command link) reached GDS with no gcell edge
over capacity, but missed the core clock's insertion target at ss:

.. code-block:: text

   clock ss_100C_1v60   clk_core   14366  0.354    0.600  3.553  3.500   3.384  miss
   clock path  clk_core: latest sink u_cap2.u_macro/clk1 at 3.384 ns

The tree stage had padded the clock controller's sleep gate with one buffer
to 3.221 ns, within the bound of the deepest tree (3.279 ns, lane 3's
history), and after routing that tree came out at 3.553 ns. Over the trees of
releases 1.4 and 1.5, the routed latest sink came out 0.10 to 0.33 ns later
than the tree stage's estimate. The trim now keeps no padding buffer that puts
a tree's latest sink past 3.17 ns on that estimate (commit 4b915d5). With it,
the two later patches met the targets at seed 1 (0.454 / 3.391 ns and
0.501 / 3.457 ns), and so did signoff-27's layout (0.509 / 3.408 ns).

The release patch, whose sender keeps its acknowledge synchronizer through
its own reset, changed the placer's draw again. At seed 1 and five other
seeds, to GDS:

.. list-table::
   :header-rows: 1

   * - Seed
     - Trim bound (ns)
     - ``clk_core`` at ss, skew / insertion (ns)
     - Latest sink
     - Setup at ss, the flow's extraction (ns)
   * - 1
     - 3.269
     - 0.569 / 3.583 (miss)
     - lane 1's history
     - +0.126
   * - 2
     - 3.326
     - 0.732 / 3.615 (miss)
     - ``u_cap0.dout_q[15]``
     - +0.239
   * - 3
     - 3.258
     - 0.797 / 3.685 (miss)
     - ``u_cap0``'s clock pin
     - +0.075
   * - 4 (kept)
     - 3.183
     - 0.517 / 3.451
     - ``u_cap2``'s clock pin
     - +0.025
   * - 5
     - 3.235
     - 0.611 / 3.521 (miss)
     - lane 1's history
     - +0.095
   * - 6
     - 3.273
     - 0.621 / 3.572 (miss)
     - lane 1's history
     - +0.127

At seed 1 lane 1's history tree took a sixth level of buffers (2.867 ns
deep), where the placer had spread its 2,064 registers over 913 x 596 µm
(889 x 318 µm in signoff-27's layout). With the padded trees held under the
ceiling, the spread between the trees then passes the skew target at most
seeds. A trial at seed 1 with clusters of up to 32 sinks within 150 µm
(against 16 sinks a leaf on lane 1's history) made that tree deeper (2.934
ns) and was not kept. The release passes ``PLACE_SEED=4`` to every step of
its folder (commit 59ac50d); the flow's own seed stays 1. The commit message
says that each miss took a sixth level in a lane's history tree, which was
read for seed 1 only; at seeds 2 and 3 the latest sink sat in capture macro
0's tree.

So the core clock meets its targets at one seed in six on this netlist, with
49 ps of insertion and 83 ps of skew to spare. The margin rests on the
placer's draw.

Input ports
-----------

signoff-27 read a slew of 0.805 ns at ``slp_temp[8]``'s buffer against the
0.75 ns limit: the timing-driven placement had buffered the ten ``slp_temp``
inputs itself and left the buffers 480 to 960 µm from their pins. The
placement stage now moves each buffer that an input port drives alone beside
its pin (commit 05b899e), and sign-off's electrical check passed on the next
layout.

Figures
-------

From the flow's own reports (``eco_after.rpt`` and ``make clock-report``) of
the kept layout. The sign-off figures are in ``runs/signoff-28.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-12 (release 1.4)
     - final-13 (release 1.5)
   * - registers
     - 14,993
     - 15,002
   * - die (µm²)
     - 3,459,993
     - 3,459,993
   * - worst setup slack at ss, the flow's extraction (ns)
     - +0.050
     - +0.020
   * - worst hold slack at ff (ns)
     - +0.120
     - +0.100
   * - global route overflow
     - 0
     - 0
   * - design area (µm², macros included)
     - 2,939,395
     - 2,941,239
   * - ``clk_core`` at ss, skew / insertion (ns)
     - 0.272 / 3.408
     - 0.517 / 3.451
   * - ``clk_apb`` at ss, skew / insertion (ns)
     - 0.106 / 2.038
     - 0.044 / 1.878
   * - ``clk_sleep`` at ss, skew / insertion (ns)
     - 0.019 / 2.131
     - 0.026 / 2.097

Not checked: seeds 2, 3, 5 and 6 were not signed off, and no seed above 6
was run.
