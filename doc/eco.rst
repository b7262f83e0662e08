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
     - Receiver reset with the sender's clock running
     - Receiver reset with the sender's clock stopped
   * - command
     - APB, core
     - ``CONFIG`` sent again (link restart)
     - missed in release 1.2: the core arms at once and the APB end never
       sees the reset, so ``CONFIG`` is not sent again
   * - status
     - core, APB
     - missed in release 1.2 (AI11): the link restarts but the word is sent
       only when it changes
     - missed in release 1.2, as for the command link
   * - snapshot
     - sleep, APB
     - ``TRIM`` and ``TEMP`` sent again (the launch register is marked stale
       while the link is down)
     - the sleep clock never stops
   * - slope
     - APB, sleep
     - nothing to resend: ``rst_sleep_n`` clears the slopes
     - as before
   * - trim
     - core, sleep
     - the FLL sends its trim again when ``ready`` rises
     - as before, once the core wakes
   * - reload
     - sleep, core
     - the FLL asks again after ``rst_core_n``
     - the sleep clock never stops

Two faults follow. The status sender marks its word for sending once after
its own reset only. And a receiver arms itself on a low request alone, so a
receiver reset while the sender's clock is stopped and its link idle arms at
once, with its echo high: the sender finds the link as it left it and never
restarts it. The core's clock is stopped whenever the core is parked, and
the host may stop ``clk_apb`` at will.

RTL change
----------

``eco/status/rtl.patch`` changes three files. No register is added.

* ``acq_xfer_rx``: ``armed_q`` is set only in a cycle where the synchronized
  request and link are both low. A reset receiver therefore keeps ``arm``
  low until the sender has dropped its link, whenever the sender's clock
  runs again.
* ``acq_xfer_tx``: the link is lost when ``arm`` is seen low in any state
  with the link up, and, as before, when the echo is seen low with the link
  open. Before this change a sender between raising and opening its link
  waited for ``arm``, and with the new receiver the two would wait for each
  other.
* ``acq_seq``: ``fresh_q`` is set again whenever the status link is down,
  so the first word on a restarted link is the current status, changed or
  not. The sleep unit's snapshot sender already does this.

Registers whose next state changes: ``armed_q`` of the six receivers,
``link_q``, ``open_q``, ``req_q`` and ``wait_q`` of the six senders, and
``u_seq.fresh_q``. ``ID`` stays at version 2, since no register or field
changes.

Layout ECO
----------

The release 1.2 stage (``eco/layout.tcl``) runs again, on eco-1's final
database, with release 1.3's cones. Its per-release values (cell prefix,
start database, the ``[frozen]`` table's wording) come from a settings file
of each ECO, and eco-1 is rebuilt with it and compared, so that release 1.2
stays identical. The incremental global route is gated at zero gcell edges
over capacity. Release 1.2's own route left one edge over by one track, and
its settings allow exactly that one, so that it rebuilds as signed off.

Sign-off
--------

``signoff/barrow_acq_eco2.toml`` includes the same limits and the common
file, names the patched copy, and holds a ``[frozen]`` table that starts
from eco-1's final DEF, written by the stage. Its goals on cells added,
cells moved and nets rerouted come from the cone sizes in the run record. It
lists a ``[[fault]]`` that takes the ``fresh_q`` change back out, which the
bench must catch. The transfer check (``check-xfer``) reads the patched
copy's transfer modules, and its testbench gains a receiver reset with the
sender's clock stopped.

Tests
-----

The bench patch is written from the specification, apart from the RTL
patch. It judges ``STATUS``, ``PEAK`` and ``METRIC_SUM`` directly after
``rst_apb_n``: alone in mid-run, with the core parked, after a run has
ended, at the minimum length in each cycle of a status transfer, together
with ``rst_core_n`` and with ``rst_sleep_n``, and ``TRIM`` and ``TEMP``
with the core clock stopped. It also runs resets with ``THRESHOLD`` nonzero,
and an APB access in the first cycle after ``rst_apb_n`` ends.
