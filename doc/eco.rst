Release 1.2 ECO plan
====================

Release 1.2 adds the detection threshold of the interface specification
(sections "Detection threshold", "Registers", "Where requests meet" and
"Resets") to release 1.1 as a functional ECO on release 1.1's routed
database. The RTL under ``rtl/`` stays release 1.1's, and ``make`` still builds
release 1.1 from it unchanged. Release 1.2's RTL, bench and model are
release 1.1's with the patches in ``eco/`` applied to a copy under
``build/eco/src``.

RTL change
----------

The patch ``eco/rtl.patch`` changes five files.

``acq_pkg``
   The command word grows from 24 to 32 bits: ``{threshold[7:0], start,
   cfg}``. ``cfg_t`` keeps its fields, so ``START`` stays at bit 23 and every
   release 1.1 field keeps its bit in the word and in its registers.

``acq_apb``
   A new register ``threshold_q[7:0]``, reset 0, is written under
   ``apb_pstrb[3]`` by a ``CONFIG`` write, from ``apb_pwdata[31:24]``.
   ``CONFIG`` reads it in [31:24]. ``ID`` reads version 2. The command
   sender is 32 bits wide and loads ``{threshold_q, start_pending_q,
   config_q}``. Its send condition stays as in release 1.1: a word is sent for
   a pending ``START``, for a lost link, and for a change of the 23
   ``cfg_t`` bits, but not for a change of ``THRESHOLD`` alone. The core reads
   the threshold only from a ``START`` word, and every ``START`` word is
   loaded with the register's value at the moment it is sent, so a word of
   its own would change nothing that a port shows. The core's received copy
   of ``THRESHOLD`` can therefore lag the register between runs; the run's
   copy never does.

``acq_seq``
   The command receiver is 32 bits wide. A new register ``threshold_q[7:0]``,
   reset 0 by ``rst_core_n``, is loaded from the ``START`` word when a run
   starts, beside ``captures_q`` and ``shift_q``, and goes to the peak unit.

``acq_peak``
   When the result word is formed, its bin field is 7 if the best metric is
   below ``{threshold, 2'b00}`` (4 x T, 10 bits), and the best bin
   otherwise. Nothing else in the unit changes.

``barrow_acq``
   The command word between the APB slave and the sequencer is 32 bits, and
   the run's threshold runs from the sequencer to the peak unit.

New registers: 32 flops, ``u_apb.threshold_q[7:0]`` and
``u_apb.u_command.data_q[31:24]`` on ``clk_apb``, ``u_seq.threshold_q[7:0]``
and ``u_seq.u_command.data_q[31:24]`` on the gated core clock. Registers whose
next state changes: ``u_apb.rdata_q[31:24]``, ``u_apb.rdata_q[9:8]`` (the
version) and ``u_peak.word_q[23:21]``. Every other register keeps its next
state. The ECO script does not rely on this list: it finds the changed
registers itself (below), and the list is a check on it.

Synthesis
---------

The patched RTL is synthesized with the same synthesis script and the same
libraries as release 1.1, into ``build/eco/synth.v``. That netlist is
``files.synth`` of the ECO's sign-off configuration, and equivalence is
proved between it and the ECO's final netlist, and between the ECO's final
netlist and the patched RTL.

Layout ECO
----------

The ECO is one scripted stage on release 1.1's final database
(``build/flow/final/barrow_acq.odb``), written to ``build/eco/``.

#. **Changed registers.** Both synthesized netlists, release 1.1's and the
   patched one, are simulated with the same random values on every register
   output, input port and macro output (4,096 patterns), and each register's
   next-state signature is compared by name. A register whose signature
   differs, or that exists only in the patched netlist, is changed or new. The
   list is printed and compared with the one above.
#. **Cones.** For each changed or new register, the fan-in cone of its data,
   enable and reset pins is taken from the patched netlist, back to register
   outputs, ports and macro outputs. Every gate of the union of those cones is
   created in the database with the prefix ``eco1_``; its inputs at the cone's
   edge join the existing nets of the same registers, ports and macro pins.
   Where the release's database buffers such a signal, the new load joins the
   nearest net of that buffer tree that carries the signal unchanged.
#. **Dead gates.** The changed registers' data pins are moved to the new
   cones. The sweep starts only from the nets that they left. A net whose
   only loads are antenna diodes counts as dead, and its driver and diodes
   are removed; then the same is asked of the driver's inputs. Only cells
   with an output, and their diodes, are ever removed, and each is listed.
#. **New flops.** Each new flop takes its scan twin and its RTL name, and
   joins a chain of its own domain: it is inserted in front of the nearest
   flop of that domain that is no synchronizer's second stage, so that every
   first stage still feeds only its own second stage, and no chain gains a
   new end. Its scan enable joins that flop's scan-enable net. Its clock pin
   joins a leaf of the same clock, behind the same clock gate as in the
   patched netlist: of the leaves of the nearest registers, the one whose
   buffer is nearest, if its registers see at most 0.18 ns of slew at ss
   and it has fewer than 32 sinks and two new ones. The new register then
   moves beside that leaf's registers, since sign-off's 150 ps clock slew at
   tt leaves no room for a long stub.

#. **Placement.** New cells are placed at the centre of their connections and
   legalized with every start cell locked, so that no start cell moves.
#. **Routing and repair.** Fill is removed, global routing is incremental over
   the touched nets, and detailed routing follows. Timing, slew and hold are
   repaired on the extraction of the new routes, with start cells held in
   place and unsized, in rounds as the release's timing ECO does. Antennas are
   checked and repaired, fill is placed, and the database, DEF, GDS, netlist
   and SPEF are written.

Sign-off
--------

The modes, ports, crossings, scan and power tables of release 1.1's
configuration move to a common include. ``signoff/barrow_acq_eco.toml``
includes the same locked limits and that common file, names the
patched copy's ``design.json`` and bench, ``files.synth`` the patched netlist,
and holds a ``[frozen]`` table with release 1.1's final database as its start.
It keeps the ports, the pins, their order, the outline, the placement and the
clock tree. Each removed start cell and each added flop is listed under
``except``; the ECO stage writes that list and fails if it differs from the
committed one. The ECO's goals for cells added, cells moved and nets rerouted
come from the cone sizes (``runs/eco-1.rst``). Its allowance for unread
inputs holds only ``apb_pwdata[15]``, since the threshold reads bits
[31:24] and the fourth strobe.

``make signoff`` runs the clock report, the hand-off reports, the Liberty
comparison and every own check (scan shift, reset arcs, four-state, wake,
transfers, the floorplan check) again on the ECO's folder and the patched
RTL.

Tests
-----

The patched bench is written from the changed specification, apart from the
RTL patch. Within the twelve runs that sign-off allows (the release's bench
has all twelve), it adds: the runs with
``THRESHOLD`` at 0 unchanged; runs on each side of the boundary m = 4 x T; a
capture with no NPSS at a nonzero threshold; ``THRESHOLD`` written alone by
its strobe, the other bytes without it, and a write during a run;
``rst_apb_n`` and ``rst_core_n`` alone in mid-run and during a ``CONFIG``
transfer with ``THRESHOLD`` nonzero; and ``ID`` version 2. Mutants run on
the patched RTL.

Risks
-----

* The die is fixed. The release sits 1,407 um2 under the die limit, but the
  ECO adds only a few hundred cells, placed into the free area beside their
  loads, so the outline does not move.
* The peak word's bin field gains a 10-bit comparison on the core clock,
  beside the release's filter path.
* The shift links of the new flops need hold repair in shift mode.

Release 1.3 ECO plan
====================

Release 1.3 mends row AI11 of the design review: after ``rst_apb_n`` the
core sent its status word again only when it changed. It is a functional ECO
on release 1.2's final database (run eco-1). Release 1.1's ``rtl/`` and
release 1.2's three patches stay as they are, and ``make`` still builds both
releases from them. Release 1.3's RTL, bench and model changes are patches
under ``eco/status/``, applied after release 1.2's to a copy under
``build/eco2/src``.

Transfers after a reset
-----------------------

Every transfer between domains was held against the rule of each reset in
the interface specification (Resets, Clock-domain transfers).

.. list-table::
   :header-rows: 1

   * - Link
     - Sender, receiver
     - Receiver reset, sender's clock running
     - Receiver reset, sender's clock stopped throughout
   * - command
     - APB, core
     - ``CONFIG`` sent again: the link restarts, and the APB end's flag of
       ``rst_core_n`` marks ``CONFIG`` stale
     - ``CONFIG`` sent again: the flag is cleared asynchronously, and is
       seen for two APB edges once ``clk_apb`` runs
   * - status
     - core, APB
     - missed (AI11): the link restarts if it was open, but the word is sent
       only when it changes
     - missed: the APB end arms itself at once, and the core neither sees
       the reset nor sends
   * - snapshot
     - sleep, APB
     - ``TRIM`` and ``TEMP`` sent again, since the launch register counts as
       stale while the link is down
     - the sleep clock never stops
   * - slope
     - APB, sleep
     - a word in flight is sent again after the reset, or lost with the
       table (now stated in the specification)
     - the word in flight is sent once ``clk_apb`` runs
   * - trim
     - core, sleep
     - the trim is sent again on the link restart and when ``ready`` rises
     - parked: ``T_s`` stays invalid until the wake, when the FLL asks and
       then sends its own T; clock stopped at the port: missed, the FLL
       never sees ``ready`` fall, so it waits for ever for an answer that
       the reset cleared, or leaves ``T_s`` invalid
   * - reload
     - sleep, core
     - the FLL asks again after ``rst_core_n``
     - the sleep clock never stops

The status link misses the rule in both columns, and the trim link when the
core clock is stopped at the port. The APB end already keeps a flag of the
core's reset for the command link, and the core needs the same for the APB
and the sleep resets.

RTL change
----------

``eco/status/rtl.patch`` changes four files, and no transfer module.

* ``acq_seq``: a reset synchronizer (``u_apb_flag``) on the core clock,
  cleared by ``rst_apb_n``, as ``u_apb.u_core_flag`` is for ``rst_core_n``.
  Its clear acts while the core clock is stopped, and its output stays low
  until two core edges after the reset ends. ``fresh_q`` is set while the
  flag is low, so the first word on the link after any ``rst_apb_n`` is the
  current status, changed or not. The flag covers the link's loss too, since
  the APB end drops the link only in its reset.
* ``acq_fll``: a reset synchronizer (``u_sleep_flag``) on the core clock,
  cleared by ``rst_sleep_n``. While it is low the FLL counts ``ready`` as
  low, so ``ready`` rises again for it after every sleep reset, and it
  repeats its request or sends its trim again as the specification asks.
* ``acq_apb``: ``ID`` reads version 3, so that software can tell whether
  the status is sent again after an APB reset.
* ``barrow_acq``: the two reset ports and ``test_mode`` to the sequencer and
  the FLL.

New registers: the two stages of ``u_seq.u_apb_flag`` and of
``u_fll.u_sleep_flag``, on the gated core clock. Registers whose next state
changes: ``u_seq.fresh_q``, ``u_fll.ready_seen_q``, ``u_fll.ask_q``,
``u_fll.current_q`` and ``u_apb.rdata_q[8]``. The new synchronizers join the
reset crossing that the sign-off configuration already declares for the
three reset ports. The functional and sleep constraints bound ``rst_apb_n``
and ``rst_sleep_n`` by an APB period. That bound stays, because each flag
only marks a word for sending and a late clear costs nothing, and the
constraints' comments now say so.

Layout ECO
----------

The release 1.2 stage (``eco/layout.tcl``) runs again, on eco-1's final
database, with release 1.3's cones. Its per-release values (cell prefix,
start database, the ``[frozen]`` table's wording) come from a settings file
of each ECO. eco-1 rebuilt with its settings gives the committed DEF and
``[frozen]`` table byte for byte. A new synchronizer's two stages take one
clock leaf and join the scan chain together, the first in front of the
second, and the stage fails if any synchronizer's first stage drives more
than its second stage. A tie cell of the cones gets a copy beside each of
its loads once the new registers have moved to their leaves. Release 1.3's
settings also keep new cells out of the gap arms, the inner 200 um of each
gap between macro columns that the release's placement held to a low
density, while they are legalized. Without that, five cells went into the
west gap's north arm, and the first incremental route left 3 gcell edges
over capacity at its mouth beside lane 0's macro (``runs/eco-2.rst``). The incremental global routes are gated at
zero gcell edges over capacity. Release 1.2's own first route left one edge
over by one track, and its settings allow exactly that one, so that it
rebuilds as signed off.

Sign-off
--------

``signoff/barrow_acq_eco2.toml`` includes the same limits and the common
file, names the patched copy, and holds a ``[frozen]`` table that starts
from eco-1's final DEF, written by the stage. Its goals on cells added,
cells moved and nets rerouted come from the cone sizes in the run record. It
lists ``[[fault]]`` entries that take the fix back out, which the bench must
catch, and one that unties a reset synchronizer in the hand-off netlist,
which the reset-arc check must find.

Tests
-----

The bench patch is written from the specification, apart from the RTL
patch. It judges ``STATUS``, ``PEAK`` and ``METRIC_SUM`` within the
specification's bound after ``rst_apb_n``: alone in mid-run, with the core
parked, with the core clock stopped at the port, after a run has ended, at
the minimum length in each cycle of a status transfer, together with
``rst_core_n`` and with ``rst_sleep_n``, and ``TRIM`` and ``TEMP`` with the
core clock stopped. It also runs ``rst_sleep_n`` with the core clock
stopped at the port, once while the FLL waits for its answer and once at
rest, resets with ``THRESHOLD`` nonzero, ``rst_core_n`` with ``clk_apb``
stopped (``KI`` and ``KP`` after it runs again), an APB access in the first
cycle after ``rst_apb_n`` ends, and ``ID`` version 3.

Release 1.4 plan
================

Release 1.4 mends six defects of release 1.3 at resets, sleep, wake and the
command link. Its RTL, bench and model are release 1.3's with the patches
under ``eco/resets/`` applied after release 1.3's, to a copy under
``build/rel14/src``. ``rtl/`` and the earlier patches stay as they are.

Why a new run
-------------

The wake mend moves the command receiver in the sequencer, 49 registers,
from the sleep-gated core clock to the ungated root, and the APB mend turns
``ready_q`` from a set flop into a cleared one. The ECO stage of releases
1.2 and 1.3 pairs registers by name and next state and hangs only new
registers on clock leaves, so it can move no register between the gated and
the ungated trees, and the root's tree would have to be built again around
the receiver. Release 1.4 is therefore a new run of the whole flow on its
copy, in ``build/rel14``. The ECO stage, its settings and the ``[frozen]``
tables of releases 1.2 and 1.3 stay in the tree and in ``eco.mk``, outside
``make signoff`` and CI.

RTL change
----------

``eco/resets/rtl.patch`` changes seven files.

.. list-table::
   :header-rows: 1

   * - Defect of release 1.3
     - Cause
     - Mend
   * - A ``START`` that waited through a park took its first sample 7 core
       cycles after the wake, or up to 30 with a ``CONFIG`` beside it
     - the command receiver ran on the gated clock, so it began to take the
       word only after the gate opened, and a ``CONFIG`` word ahead of the
       ``START`` needed a whole handshake after the wake
     - ``acq_seq``: the receiver and the core's copy of ``KI`` and ``KP``
       run on the ungated root. ``CONFIG`` words arrive during the park, and
       a pending ``START`` is taken at the first gated edge
   * - ``slp_ack`` rose while the core ran a run after ``rst_core_n``
     - ``parked`` was the gate's closed state, which the reset sets before
       the controller has seen ``run``
     - ``acq_clkctl``: ``parked`` is a register, high only while the gate is
       closed and the controller's run synchronizer, which now resets to 1,
       has sampled ``run`` low. ``acq_sleep`` steps the temperature in its
       asleep state without looking at ``parked``, so a core reset during a
       sleep does not stop the steps
   * - The status link's stale echo: with locked clocks ``STATUS`` never
       showed the core again after two core resets (row AJ1)
     - after its own reset a sender took an echo that the stopped receiver
       had sampled before the reset as the answer to its new link
     - ``acq_xfer_rx``: the link synchronizer is set by the sender domain's
       reset flag on the receiver's clock too. The status, snapshot, command
       and reload receivers take it. The two receivers of the sleep unit,
       whose clock never stops, tie it high
   * - An APB access in the first two ``clk_apb`` cycles after
       ``rst_apb_n`` was answered while the domain was in reset (row AK7)
     - ``ready_q`` reset to 1
     - ``acq_apb``: ``ready_q`` resets to 0, so the access waits and is
       answered from the third edge
   * - A partner's reset assertion reached ``apb_pslverr`` and the write
       enable unsynchronized
     - the partner flags, set asynchronously, were used as data
     - ``acq_apb``, ``acq_seq``, ``acq_fll``: each flag passes a second
       two-flop synchronizer before any data use. The links take the raw
       flags as resets
   * - ``CONFIG``, ``CONFIG``, ``START`` during a run: the second
       ``CONFIG`` reached the core only after the run
     - the queued ``CONFIG`` travelled inside the ``START`` word, which the
       core takes only when idle
     - ``acq_apb``: a ``START`` word is sent only when the core holds the
       current ``CONFIG``, or after one ``CONFIG`` word has gone ahead of it

``ID`` reads version 4. New registers: the receiver's flag of ``rst_apb_n``
on the root (``u_seq.u_apb_link_flag``), the second synchronizers of the
four data uses of partner flags, ``u_clkctl.parked_q``, and
``u_apb.request_seen_q`` and ``u_apb.config_ahead_q``.

Checks
------

* The bench patch (``eco/resets/bench.patch``) is written from the
  specification, apart from the RTL patch, and covers each defect above but
  the fifth, and the transfer-pair check covers the stale echo at locked and
  nearly locked clock ratios.
* The wake check (``tests/wake``) parks the block, writes ``START`` with and
  without a ``CONFIG`` beside it, wakes it and finds the run's first sample
  from ``PEAK`` and ``METRIC_SUM`` against a table that the reference model
  computes for every possible first sample.
* The reset-arc check fails where a reset synchronizer's output reaches a
  flop's data input, other than a synchronizer's first stage, or an output
  port. On release 1.3's netlist it reports 59 such loads behind the APB
  domain's two flags, the core's flag of ``rst_apb_n`` and the FLL's flag of
  ``rst_sleep_n``.

Layout
------

The flow runs unchanged but for one rule of the floorplan: where the
formula's core at 45% starting utilization would take the die past the
specification's limit, the core shrinks until the die fits. Release 1.4's
netlist needs that (3,459,993 µm² and 45.18%), and release 1.1's floorplan
comes out as before. The placer's seed stays 1, the flow's own
(``runs/final-12.rst``).

Sign-off
--------

``signoff/barrow_acq_rel14.toml`` includes the same limits and the common
file, names the patched copy and its build folder, lists the parked level's
crossing, and plants seventeen faults in the copy: those of the own checks,
the two of release 1.3, ``flag_as_data`` for the reset-arc check, and one
for each release 1.4 mend that the bench covers. ``make signoff`` runs it
(``runs/signoff-25.rst``).

Release 1.5 plan
================

Release 1.5 mends two defects of release 1.4 at the transfer senders and
the command link, and the same causes where they recur. Its RTL, bench and
model are release 1.4's with the patches under ``eco/start/`` applied after
release 1.4's, to a copy under ``build/rel15/src``. It is a new run of the
whole flow in ``build/rel15``, as release 1.4 was, because the command link
changes its registers and a new loop link adds registers on the ungated
root. Release 1.4's files stay in the tree and in ``eco.mk``, outside
``make signoff`` and CI.

RTL change
----------

``eco/start/rtl.patch`` changes eight files and adds two.

.. list-table::
   :header-rows: 1

   * - Defect of release 1.4
     - Cause
     - Mend
   * - One ``START`` gave two runs when ``rst_core_n`` came twice and
       ``clk_apb`` stopped between them, just before the command sender
       left its wait state
     - a sender loads a word while its synchronizer of ``arm`` is high, and
       that synchronizer kept the receiver's armed level from before the
       sender's clock stopped. The command receiver, on the ungated clock,
       was reset and armed itself again during the stop. The sender loaded
       the ``START`` on the old level, saw the reset two edges later, took
       it as a lost link and sent the word again
     - ``acq_xfer_tx``: the arm synchronizer is cleared by the receiver
       domain's reset flag on the sender's clock too. The loop sender takes
       the APB domain's flag of ``rst_core_n``, the slope sender its flag
       of ``rst_sleep_n``, the status sender the core's flag of
       ``rst_apb_n``, and the trim sender the FLL's flag of ``rst_sleep_n``.
       The two senders of the sleep unit, whose clock never stops, tie it
       high. The command link no longer uses these modules (below)
   * - A ``START`` written behind a ``CONFIG`` while ``clk_core`` was
       stopped at the port during a park took its first sample 22 to 29
       core cycles after the wake
     - a changed ``CONFIG`` went to the core in a word of its own ahead of
       the ``START``, and neither word could be taken while the clock was
       stopped. After the restart the ``CONFIG`` word's whole four-phase
       handshake came before the ``START`` word could be loaded. The same
       cause delays a ``START`` behind the return to zero of an earlier
       word whose acknowledge ``clk_apb`` stopped before seeing (14 to 38
       cycles), and behind the link's reopening after ``rst_apb_n`` or
       ``rst_core_n`` during the park (44 to 50 cycles)
     - ``acq_apb``, ``acq_seq``: the command link carries only ``START``
       words, each with the fields that apply at a run start (``CAPTURES``,
       ``SHIFT``, ``AGC``, ``GAIN`` and ``THRESHOLD``). ``KI`` and ``KP``
       go on a new loop link to the same receiver clock. The command link is
       two-phase (``acq_toggle_tx``, ``acq_toggle_rx``): a word changes the
       request level and needs no return to zero. ``rst_core_n`` clears
       both ends, the sender's request level through the APB domain's flag,
       and ``rst_apb_n`` leaves the request level and the core's end alone,
       so no link, echo or arm has to be rebuilt with the core clock.
       The sender puts a word into its launch register one edge before it
       changes the request, from an idle flag that the reset clears, so a
       reset within a cycle can only take a word away.
       ``acq_clkctl``: the controller's copies of ``run`` and ``ready`` are
       cleared to 0 by a flag of ``rst_sleep_n`` on the root instead of the
       core reset, so after ``rst_core_n`` the gate opens at the first edge
       rather than after the copies have refilled

A partner's flag clears protocol flops while the local clock runs, so their
users can see the change within a cycle. At a four-phase sender the arm
clear only moves ``lost``, ``load`` and ``done`` towards a lost link, and the
same port edge resets the receiver at once, so each split decision matches
an order that the specification allows. At the command sender the clear by
``rst_core_n`` reaches only ``start_pending_q``, whose two outcomes are both
allowed. The core end of the command link is cleared only by the core's own
reset.

``ID`` reads version 5. The command link's word shrinks from 32 to 23 bits,
and its link, arm and echo registers go, with ``u_apb.request_seen_q``,
``u_apb.config_ahead_q`` and ``u_apb.config_current_q``. New registers: the
loop link's sender and receiver (8-bit word), ``u_apb.gains_current_q`` and
the clock controller's flag of ``rst_sleep_n``.

Checks
------

* The bench patch (``eco/start/bench.patch``) is written from the
  specification, apart from the RTL patch. It repeats the double-start case,
  stops the sender's clock through a receiver reset at the other senders,
  and judges the order of ``KI``, ``KP`` and ``START`` on the two links.
* The pair check of the two-phase link (``tests/xfer/toggle_tb.sv``,
  ``make check-toggle``) resets either end and stops either clock at
  random, and counts every word's takes.
* The wake check (``tests/wake``) adds wakes with ``clk_core`` stopped at
  the port through the park, restarted before and after ``run`` rises:
  ``START`` alone and behind a changed ``CONFIG``, a ``START`` behind an
  earlier word's open handshake, and ``rst_apb_n`` or ``rst_core_n``
  during the park.

Layout
------

The flow changes in two places. The clock trim keeps no padding buffer that
puts a tree's latest sink past 3.17 ns on the tree stage's estimate: on
release 1.5's first layout the sleep gate's tree, padded to the bound of
3.279 ns, came out at 3.553 ns after routing against the target of 3.5 ns.
The placement moves each buffer that an input port drives alone beside its
pin, since the timing-driven placement left the ``slp_temp`` buffers up to
960 µm inside the core and one of them past the slew limit. Release 1.5
places with seed 4, the one of seeds 1 to 6 that meets the core clock's
targets on its netlist (``runs/final-13.rst``).

Sign-off
--------

``signoff/barrow_acq_rel15.toml`` includes the same limits and the common
file, names the patched copy and its build folder, lists the parked level's,
the loop link's and the two-phase command link's crossings, and plants
twenty-two faults in the copy. ``make signoff`` runs it
(``runs/signoff-28.rst``).

Release 1.6 plan
================

Release 1.6 mends the wake of a parked block by ``rst_core_n`` across a short
``rst_sleep_n`` (row AO2 of the design review), and the same cause wherever
it recurs. Its RTL, bench and model are release 1.5's with the patches under
``eco/park/`` applied after release 1.5's, to a copy under
``build/rel16/src``. It is a new run of the whole flow in ``build/rel16``, as
releases 1.4 and 1.5 were: the clock controller loses a register and gains
three, and the sleep unit gains a synchronizer. Release 1.5's files stay in the
tree and in ``eco.mk``, outside ``make signoff`` and CI.

RTL change
----------

``eco/park/rtl.patch`` changes four files.

.. list-table::
   :header-rows: 1

   * - Defect of release 1.5
     - Cause
     - Mend
   * - With the block parked and ``slp_req`` high, ``rst_core_n`` across a
       ``rst_sleep_n`` of minimum length woke the core, which took a
       pending ``START``, and ``slp_ack`` then rose while the run was in
       progress
     - the clock controller's ``parked`` level was cleared by the core's
       reset. The rebuilding sleep unit read that forced low as a running
       core and took the awake state at once. Its synchronizer still held
       the ``parked`` high from before the gate opened, and the parking
       state took it for the core's park. A level that does not yet answer
       the sleep unit's current ``run`` could be taken in the same way
       after any rebuild that found the gate open, for example when a core
       reset closed it just after the sleep unit had looked
     - ``acq_clkctl``: ``parked`` goes. The controller shows the sleep unit
       its gate through ``shown_q``, a twin of the gate register that the
       core's reset clears, so no park shows while the controller is in that
       reset, and the run echo (``echo_q``), its copy of ``run`` two root
       edges late, cleared with the copy by the flag of ``rst_sleep_n``.
       ``acq_sleep``: the two levels have a synchronizer each. The unit
       takes a park only from a closed gate with a low run echo, and leaves
       the waking state only on a high run echo. After its rebuild it keeps
       ``run`` low while ``slp_req`` is high, and takes the asleep state on a
       park or else waits for one. While ``slp_req`` is low it raises
       ``run`` through the waking state, so it never goes on without the
       controller's answer

The core's reset clears the shown gate and leaves the run echo, so the sleep
unit takes no park while the controller is in that reset, and takes no
answer from it. A rebuild that sees no park while ``slp_req`` is high waits
in the parking state with ``run`` low, so a core in its reset, or running, is
never woken against ``slp_req``: it finishes its run or leaves its reset, and
the gate closes or stays closed. After a sleep reset the controller's copy of
``run`` starts low with the sleep unit's ``run``, so every level that the
rebuilding unit sees answers ``run`` low.

The two levels cross through separate synchronizers, and the sleep unit
combines them. The gate opens only on a high copy of ``run``, so the run echo
falls two root edges after it opens at the earliest (on a copy that fell as
the gate opened, after ``rst_core_n``); the gate closes only on a copy that
has been low for two edges, so the run echo is low from that edge on. As
each wire is bounded by a core period, no sample shows a closed gate with a
low run echo while the gate is open. With the echo one edge late, a stale
copy that opened the gate one edge before the echo fell would have left a
margin of no more than the wire bound.

``ID`` reads version 6. Registers: ``u_clkctl.parked_q`` goes;
``u_clkctl.shown_q``, ``u_clkctl.echo_early_q``, ``u_clkctl.echo_q`` and the
sleep unit's second synchronizer come.

Checks
------

* The bench patch (``eco/park/bench.patch``) is written from the
  specification, apart from the RTL patch. Its run ``reset_min`` goes on to
  the cases of ``sleep_resets``: the park with both resets across the span
  of ``rst_core_n`` releases that shows the defect, then the wake, and the
  resets around a park with a run in progress, a peak word refused or
  ``clk_core`` stopped. The design file keeps twelve bench runs, the most
  that sign-off takes.
* Four faults take the mends back out one at a time: the rebuild takes the
  awake state at once when it does not see the gate closed
  (``rebuild_awake``), the rebuild raises ``run`` on such a gate while
  ``slp_req`` is high (``rebuild_wakes``), a closed gate counts as a park
  without the low run echo (``park_without_echo``), and the sleep unit sees
  the gate itself during the core's reset (``shown_in_reset``). The bench
  catches all four.

Sign-off
--------

``signoff/barrow_acq_rel16.toml`` includes the same limits and the common
file, names the patched copy and its build folder, lists the shown gate's
and the run echo's crossings in place of the parked level's, and plants
twenty-five faults in the copy. The hand-off reports' check looks for a
maximum-delay slack on the ``closed`` and ``echo`` levels in place of
``parked``. ``make signoff`` runs it (``runs/signoff-31.rst``).

Layout
------

The flow changes in two places. The ECO stage's slow-load step hands the
loads of a driver that has no stronger size to a ``buf_8`` placed on it,
since on the first layout an ``or2_4`` left a net at 0.774 ns of slew in
sign-off. The placer's seed is an input of the place stage. Release 1.6
places with seed 2 (``runs/final-14.rst``).
