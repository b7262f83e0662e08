eco-1: release 1.2's detection threshold as a functional ECO
=============================================================

Release 1.2 adds ``CONFIG.THRESHOLD`` and the bin-7 rule (interface
specification, section "Detection threshold") to release 1.1 as a functional
ECO on release 1.1's routed database. The run below is the ECO stage of
``make signoff`` in a fresh clone of commit defa10c with an empty HOME, on
the release 1.1 layout that the same command rebuilt there (identical to
final-11: setup +0.21015 ns, hold +0.10159 ns, ``SIGNOFF PASS barrow_acq:
29 passed``). Commit b783160 then changed only the bench patch, and
``make eco-signoff`` ran again in that clone on the unchanged layout.

Cones
-----

``scripts/eco_cones.py`` simulated release 1.1's final netlist and the
patched synthesis (36,056 cells) with the same random values on every
register output, input port and macro output, 4,096 patterns, and compared
the next state of each of the 14,976 registers by name.

.. code-block:: text

   registers compared: 14976, changed: 13 pins, new: 32
   cone cells: 84, nets matched in the layout: 75, constants: 0

The changed registers are those the ECO plan named: ``u_apb.rdata_q[31:24]``
(the read of ``THRESHOLD``), ``u_apb.rdata_q[9:8]`` (the version) and
``u_peak.word_q[23:21]`` (the bin). The new ones are ``u_apb.threshold_q``,
``u_apb.u_command.data_q[31:24]``, ``u_seq.threshold_q`` and
``u_seq.u_command.data_q[31:24]``. Their cones came to 84 gates, which stop at
75 signals that the layout already carried (register outputs and their
buffered copies, decodes, and the input ports). The tool was seen to find a
change in one register when one gate of the release netlist was swapped
(``nand2`` for ``nor2``), and to report the input ports that the release
left unread as cone inputs with no net until it was taught to match them.

The patch is therefore 125 cells: 84 gates, 32 registers and 9 buffers for
the inputs that release 1.1 left unread (``apb_pwdata[31:24]``,
``apb_pstrb[3]``). The ECO configuration's goals come from that: at most
twice the patch (250 cells) added, since repair may add at most as many
buffers as the patch has cells; no start cell moved; and at most eight nets
rerouted per patch cell (1,000).

What the stage did
------------------

* The 13 changed data pins moved to the new cones. The old cones left 29
  start cells with no load (23 gates and 6 of release 1.1's repair
  buffers), which were removed and are listed under ``except`` in the
  ``[frozen]`` table; ``make eco-frozen`` compares that table with the one
  the stage writes, and failed when a line of the committed table was cut.
* New cells were placed at the centre of their connections and legalized
  with every start cell locked. The legalizer found no free site near 39 of
  them and moved them over 12 rows, the farthest 127 µm.
* Each new register took a clock leaf of its own clock behind the same gate,
  with room under the slew limit, and moved beside that leaf's registers
  (5 to 94 µm from the leaf's buffer). It joined a chain of its domain in
  front of the nearest flop that is no synchronizer's second stage: 16 in
  chain 6 (APB, now 272 flops) and 16 in the core chains.
* One repair round ran on the extraction of the new routes. Start cells
  were held unsized, and only the patch's nets could take buffers.
* Antennas were clean at the first check, fill was placed again, and the
  database, DEF, GDS, netlist, SPEF and hand-off views were written.

Two earlier versions of the stage were measured in the working folder and
not kept. With the repair free to touch any net, it also buffered about 150
of release 1.1's nets that its own margins caught (307 cells added, 790 nets
rerouted). With new registers hung on the leaf nearest by distance alone,
the clock slew at tt reached 149.5 to 172 ps against the limit of 150 ps: a
leaf of 38 sinks took nine new registers, or a new register stood 150 µm from
its leaf's buffer.

Figures
-------

Sign-off's frozen check counted the change against release 1.1's final
layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 243 (125 of the patch, 118 added by repair)
     - at most 250
   * - cells removed
     - 29
     - all listed
   * - cells resized
     - 0
     - 
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 656
     - at most 1,000

Before and after, release 1.1 from signoff-16 and its clock report, release
1.2 from the ECO's sign-off in the clone (signoff-18) and its clock report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (final-11)
     - Release 1.2 (eco-1)
   * - setup slack, func, ss / tt / ff (ns)
     - +0.210 / +2.641 / +3.230
     - +0.210 / +2.641 / +3.230
   * - setup slack, shift, ss (ns)
     - +14.322
     - +14.300
   * - setup slack, sleep, ss (ns)
     - +10.135
     - +10.131
   * - hold slack, func, ss / tt / ff (ns)
     - +0.453 / +0.210 / +0.102
     - +0.458 / +0.208 / +0.100
   * - hold slack, shift, ff (ns)
     - +0.102
     - +0.100
   * - hold slack, sleep, ff (ns)
     - +0.131
     - +0.133
   * - ``clk_core`` skew / insertion at ss, derated (ns)
     - 0.367 / 3.449
     - 0.371 / 3.453
   * - ``clk_apb`` skew / insertion at ss (ns)
     - 0.061 / 1.801
     - 0.098 / 1.891
   * - worst clock-pin slew at tt (ps)
     - 128.2
     - 137.5
   * - power (mW)
     - 80.693
     - 80.790
   * - IR drop
     - 0.164%
     - 0.165%
   * - wire length (µm)
     - 1,917,991
     - 1,952,119
   * - DRC
     - 0
     - 0
   * - synthesized cells
     - 36,051
     - 36,056

The worst setup path is still release 1.1's filter path, untouched. The
ECO's own extraction read +0.06 ns of setup and +0.11 ns of hold before and
after the patch. ``clk_core`` insertion keeps 47 ps to the 3.5 ns target.

Sign-off
--------

``make signoff`` in the clone of defa10c passed every step: release 1.1's
sign-off, clock report and own checks, and then the ECO's frozen-list
comparison, hand-off reports, Liberty comparison, sign-off, clock report,
floorplan check on the final database, own checks and the equivalence
checker's proof of the routed netlist against the patched RTL:

.. code-block:: text

   SIGNOFF PASS barrow_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   eco-frozen: PASS (the committed [frozen] table is the ECO's)
   check-reports: PASS (12 reports in build/eco/views_out/reports)
   SIGNOFF PASS barrow_acq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check-scan: PASS (8 chains hold 14976 of 14976 scan flops, longest 2393, 2457 pattern bits each)
   Verdict: EQUIVALENT (exit 0)

With the bench of commit b783160, ``make eco-signoff`` in the same clone
(signoff-19) rebuilt only the patched copy and passed every step again, on
the unchanged layout (the frozen list, the layout's figures and the
equivalence proof as above). The bench's twelve runs took 30.2 s:

.. code-block:: text

   figures: bench_capture_cycles=5199 synth_cells=36056 die_area_um2=3.4586e+06 core_area_um2=3.3623e+06
     cell_area_um2=6.4587e+05 wire_length_um=1.9521e+06 power_mw=80.79 period_ns=13.333
     setup_slack_ns=0.21009 hold_slack_ns=0.10016 timed_endpoints=63466 exceptions=39
     excepted_endpoints=506 max_delays_ns=53.333
   SIGNOFF PASS barrow_acq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff run signoff/barrow_acq_eco.toml -j 8 --release`` then ran from the
checkout of the records commit 291857b, on that clone's layout (signoff-20).
``lock`` compared the locked files and ``record`` the committed figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 172 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS barrow_acq_eco: 31 passed; not applicable: rebuilt, levels, faults

Not checked, or open
--------------------

* The ECO's configuration lists no ``[[fault]]``. The own checks' planted
  faults run under release 1.1's configuration, on release 1.1's RTL.
* The cone tool's matches rest on random simulation. Equivalence then proved
  the ECO's netlist equal to the patched synthesis (sign-off's ``equiv``)
  and to the patched RTL (the equivalence checker, and sign-off's ``rtl``
  with 1,064 of 45,501 points on random cycles, as for release 1.1).
* No stored case reaches a metric of 1,020, so the top of the threshold's
  range rests on equivalence alone.
* Row AI11 of the design review (``STATUS`` not sent again after
  ``rst_apb_n`` while unchanged, release 1.1's RTL) is left open.
