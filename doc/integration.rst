Integration notes
=================

Barrow-ACQ is delivered as one flat hard block, ``barrow_acq``, with its GDS,
an abstract LEF, Liberty views at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the routed netlist, SPEF for each corner and the constraints of
its three modes. ``make views`` writes them from the routed database into
``views_out`` of the build folder, and ``make handoff-reports`` adds the reset
and clock-stop reports under ``views_out/reports``. The interface
specification gives every port, register and reset rule, and the plan gives
the floorplan and clocking.

Release 1.6 is release 1.5 with the sleep unit's view of the core's park
mended, laid out by a new run of the whole flow (run final-14) on the same
floorplan, pins and supply grid. ``make signoff`` writes its views and
reports into ``build/rel16/views_out``. Earlier releases' views are rebuilt
at the commits that the README names. The notes below are for release 1.6
(``ID`` version 6).

Resets, sleep and wake
----------------------

* A ``START`` written while the block is parked is taken at the first gated
  core edge after the wake, also behind a ``CONFIG`` and also when the
  source has stopped ``clk_core`` at the port while the words were written.
  The run's first sample is the front end's value at the sixth core edge
  after ``run`` reaches the clock controller, or the seventh after a
  ``rst_core_n`` during the park with ``clk_core`` stopped. This needs two
  ``clk_apb`` edges after the ``START`` access, the access ended two
  ``clk_apb`` periods before the wake, and any ``rst_core_n`` ended five
  periods before it.
* ``slp_ack`` rises only once the clock controller, out of its own reset,
  shows its gate closed with its copy of ``run`` low, so a park asked during
  ``rst_core_n`` completes after the reset ends and needs ``clk_core``
  running then. A core reset during a sleep leaves ``slp_ack`` high and the
  temperature steps going.
* While ``slp_req`` is high the block is never woken by a reset: after
  ``rst_sleep_n`` the sleep unit keeps ``run`` low, and a parked block stays
  parked through ``rst_core_n`` and ``rst_sleep_n`` alone or together. A
  ``START`` written meanwhile stays pending until ``slp_req`` falls.
* An APB access set up while the APB domain is in reset, up to the second
  ``clk_apb`` edge after ``rst_apb_n`` rises, waits with ``apb_pready`` low
  and is then answered as any other, at the fourth edge at the earliest.
  Software need not wait after the reset before its first access.
* ``STATUS[2]`` and ``STATUS[3]`` follow a partner's reset two ``clk_apb``
  edges late, through a second synchronizer, and clear four edges after it
  ends. A ``START`` written in the first two cycles of ``rst_core_n`` is
  therefore accepted, stays pending and is sent after the reset; one written
  in the first four cycles after it is refused.
* ``KI`` and ``KP`` travel to the core on a link of their own, so they apply
  to the next pilot also during a run, in a park or while a ``START``
  waits. The other ``CONFIG`` fields travel in each ``START`` word, as the
  register holds them when the word is sent.
* A ``START`` whose run the core took and finished while ``clk_apb`` was
  stopped, before its acknowledge reached the APB domain, runs again if
  ``rst_core_n`` comes first, since the ``START`` still reads pending.
  After ``rst_apb_n`` a ``START`` that the APB domain had already sent, and
  the core not yet taken, still runs once while ``COMMAND`` reads 0.
* After a reset of one end of a transfer with the other end's clock stopped,
  the link restarts cleanly when that clock runs again, and no word is taken
  twice for one request. In release 1.4 one ``START`` could give two runs
  when ``rst_core_n`` came twice with ``clk_apb`` stopped between them.
* A status word still on its way when the core parks is finished only after
  the wake, so ``STATUS`` may read a run as busy through a sleep.
* The new flops are scan flops in the chains of their own domain. In test
  mode every flag follows its reset port, and ``STATUS[3:2]`` follow two
  ``clk_scan`` edges later.

Detection threshold
-------------------

``CONFIG[31:24]`` is ``THRESHOLD``, written under ``apb_pstrb[3]`` and reset
to 0. A run whose best metric m is below 4 x ``THRESHOLD`` hands off its peak
word with bin 7 in ``dm_peak_data[23:21]``, which means that no cell was
found. The rest of the word, the hand-off and the end of the run are as
before, so the demodulator must still take the word, and it should read
bin 7 as no cell and not as a frequency bin. With ``THRESHOLD`` at 0 no run
reports bin 7.

* ``apb_pwdata[31:24]`` and ``apb_pstrb[3]`` are read, so the top must drive
  them from the bus.
* A run uses the ``THRESHOLD`` that its ``START`` word carried. Software
  should write ``CONFIG`` before ``START``. A ``CONFIG`` write during a run
  applies from the next ``START`` written after it.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs' ``vccd1`` and ``vssd1``. The grid ends in met5 stripes over the whole
core, which are the block's supply pins. Signals use met1 to met4 only, so the
top can route met5 over the block's edge but no signal layer across it.

The static drop inside the block is held to 2% of the supply, with 4 mW for
each active SRAM. The sign-off run signoff-31 on release 1.6's layout
measured 0.165% (2.98 mV) with the grid fed at the ends of its met5 stripes,
so the block uses about a twelfth of its budget. In a hierarchy the drops of the levels add, so the chip's budget for
this block must leave room for the drop from the pads to the block's pins.

Clocks and resets
-----------------

* ``clk_core`` (75 MHz), ``clk_apb`` (25 MHz) and ``clk_sleep`` (32.768 kHz)
  are asynchronous to each other. The block stops ``clk_core`` internally when
  it sleeps, and the source may also stop it at any time. ``clk_apb`` may stop
  whenever the host likes. ``clk_sleep`` must never stop.
* ``clk_scan`` is used only with ``test_mode`` high.
* Each reset is asserted asynchronously and released inside the block by a
  two-stage synchronizer on its own clock. A reset must be held low for at
  least the length below (interface specification, Resets), so that every
  running partner's synchronizers see the link, request and acknowledge low.
* The port budgets count from the mean clock arrival at the block's
  registers, so the top must give the block's clock pins their share of the
  top's insertion delay (below).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the slowest clock
   * - ``rst_core_n``
     - 3 ``clk_sleep`` periods
     - 91.6 us
   * - ``rst_apb_n``
     - 3 ``clk_sleep`` periods
     - 91.6 us
   * - ``rst_sleep_n``
     - 3 ``clk_apb`` periods
     - 120 ns

Clock insertion
~~~~~~~~~~~~~~~

The top balances its tree against the block's insertion delay, the latest
arrival of the rising edge over every register and SRAM clock pin of the
clock. ``make clock-report`` prints it twice: with the 5% late derate that the
constraints put on cells and wires, which is the figure the targets are
judged on, and nominal, without that derate. A top that applies its own
derate should balance on the nominal figure.

The figures below come from release 1.6's layout (run final-14), measured
with ``make rel16-clock-report`` in the sign-off run signoff-31.

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, derated / nominal (ns)
     - tt_025C_1v80, derated / nominal (ns)
     - ff_n40C_1v95, derated / nominal (ns)
   * - ``clk_core``
     - 3.264 / 3.108
     - 1.818 / 1.732
     - 1.207 / 1.149
   * - ``clk_apb``
     - 1.855 / 1.766
     - 1.046 / 0.996
     - 0.703 / 0.670
   * - ``clk_sleep``
     - 2.107 / 2.006
     - 1.197 / 1.140
     - 0.801 / 0.763

``clk_scan`` reaches the three domains through the test muxes and delay
cells that match the core's arrival. It is timed in the ``shift`` mode only,
and the clock report does not measure it.

Ports and timing
----------------

The port budgets are those of the interface specification: 8.7 ns outside on
the front-end ports, 6.0 ns on the demodulator ports, 20 ns on APB and half a
sleep period on the ``slp_`` ports. Every input is assumed to be driven by a
``sky130_fd_sc_hd__buf_4`` and every output to drive 10 fF. Pins stand on the
edges named in the port table: front end west, demodulator and APB north,
sleep unit east, test and clock pins south.

The macros stand in a ring, so every pin sits at the mouth of a gap or a
channel, and the top reaches the block's pins only there:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Mouth
   * - ``fe_*``
     - west
     - south channel
   * - ``apb_*``, ``clk_apb``, ``rst_apb_n``
     - north
     - west gap
   * - ``dm_*``
     - north
     - east gap
   * - ``slp_*``, ``clk_sleep``, ``rst_sleep_n``
     - east
     - south channel
   * - ``clk_core``, ``clk_scan``, ``rst_core_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - west gap

``clk_core`` stands in the middle of the west gap's south mouth. The core
clock's sinks centre near the middle of the core, and the two south mouths
are then equally near within 3%; the floorplan check holds the pin to a mouth
within 5% of the nearest. The top should bring ``clk_core`` to that point
with its own tree's latency for this pin.

Modes
-----

The constraints come in three modes, which the top merges into its own:

* ``func`` with all three functional clocks and the crossings bounded by
  maximum delays,
* ``sleep`` with ``clk_sleep`` alone,
* ``shift`` with ``clk_scan`` on every domain and the resets timed on it.

The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
5 hold the core domain's flops, chain 6 the APB domain's and chain 7 the
sleep domain's. In release 1.6 they hold 2,393, 2,393, 2,393, 2,393, 2,393,
2,389, 282 and 370 flops, and the longest shift takes 2,393 cycles.

Views
-----

``make views`` runs the layout tool once for each corner and once for each
mode on the final database, and then checks that every file below exists and
is not empty. Each corner's Liberty and SPEF come from a session of their
own, because with several corners loaded the fast view took the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Checked
     - Not checked
   * - layout
     - ``barrow_acq.gds``
     - a copy of the final stream, with the cells and SRAMs merged from
       their GDS
     - DRC, LVS and antennas by sign-off on the layout of the run
     - the copy itself, beyond its size
   * - abstract
     - ``barrow_acq.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session
     - not empty. It carries antenna gate, diffusion and metal areas on
       the pins.
     - pins and antenna areas against the GDS
   * - netlist
     - ``barrow_acq.v``
     - ``write_verilog`` in the slow session
     - the reset-arc check reads it (865 asynchronous pins behind 9
       synchronizers in release 1.6)
     - equivalence with the RTL on this file. It holds the tap and fill
       cells, which have no timing view.
   * - timing models
     - ``barrow_acq_CORNER.lib``
     - ``write_timing_model`` in the ``func`` mode, from a copy of the
       constraints without ``set_driving_cell``
     - ``make views-compare`` against the full layout (below)
     - the ``sleep`` and ``shift`` modes
   * - parasitics
     - ``barrow_acq_CORNER.spef``
     - the kit's extraction rules, maximum at ss, nominal at tt and minimum
       at ff
     - a session stops if more than a tenth of the drivers are left
       unannotated
     - agreement with sign-off's own extraction
   * - constraints
     - ``barrow_acq_MODE.sdc``
     - ``write_sdc`` after the mode's constraints are read at ss
     - they stand alone. ``make views`` fails if one holds a command that
       reads a file or a path of the build machine.
     - reading them back on the Liberty models at the top

The mode SDCs are the block's constraints as the timer holds them on the
routed layout. They differ from the committed constraints in three ways that
matter at the top:

* The port delays count from a register clock pin inside the block
  (``-reference_pin``), so they need the netlist and SPEF, not the Liberty
  model.
* They carry the SRAM derate of the slow corner (1.95 late, 0.90 early).
  At tt the constraints use 1.10 and 0.90, and at ff 1.10 and 0.64.
* Every comment and reason of the committed constraints is gone.

Liberty models
~~~~~~~~~~~~~~

``make views-compare`` times each corner's model in a wrapper and the full
layout with its SPEF on the same plain constraints: every data port at a delay
of 0 against each functional clock, the clocks asynchronous, 10 fF on every
output and no driving cell. It prints the difference at each port and the
largest of each kind, and fails if a figure is missing on either side.

On the release layout (run final-4) the input setup and hold of the models
match the layout within 2 ps at every corner. The models do not
carry the spread of the 5% on-chip variation derate on the clock-to-output
arcs and the clock-tree arcs, whose early and late values lie within about
10 ps of each other. The late clock-to-output is therefore up to 0.34 ns
short at ss (0.18 ns at tt, 0.12 ns at ff), and the early one as much too
long, so a top that times hold at its inputs from the model must add that
margin or use the netlist and SPEF.

The models also leave out:

* the ``sleep`` and ``shift`` modes, and so the scan ports and ``test_mode``,
* the maximum-delay bounds on the crossings and ``scan_out``, which the
  timing-model writer drops (it warns of exceptions with ``-to``),
* removal at the reset ports, which the constraints exclude from hold,
* any path that starts and ends inside the block.

Hand-off reports
----------------

``make handoff-reports`` writes two reports for each mode at ss_100C_1v60 and
at ff_n40C_1v95, from one session each with that corner's extraction. Slacks
are in ns with the mode's derates. A check then reads all twelve and fails if
one is missing, a section or its row count is missing, a figure cannot be
read or a slack is negative. ``make handoff-reports-bad`` shows that check
refusing a pair of damaged reports.

``resets_MODE_CORNER.rpt`` holds:

* ``RESET ARCS``, every recovery and removal arc counted by reset, path and
  start point, with the worst slack of each. The path is ``synchronizer``
  from a synchronizer's output in ``func`` and ``sleep``, ``bypass`` from the
  port through the test bypass in ``shift``, and ``port`` for the
  synchronizers' own flops, which the port clears directly under its maximum
  delay and which have no removal check.
* ``RESET GROUPS``, the same by reset and path only.
* ``PORT BOUNDS``, the maximum-delay slack from each reset port to pins that
  have no recovery check, such as the bypass muxes held by ``test_mode``.
* ``UNTIMED``, the asynchronous pins whose clock is stopped in the mode (the
  core and APB domains in ``sleep``).
* ``RESET ARC CHECK``, the result of the project's reset-arc check on the
  routed netlist, quoted as it ran. It proves that no multicycle or false
  path applies to a reset arc after the synchronizers.

``clock_stops_MODE_CORNER.rpt`` holds:

* ``GATING CHECKS``, one row for every clock gate (any cell that the library
  marks as a clock gate) and every test mux (any multiplexer that drives
  register clock pins). It gives the clock, the setup and hold slack of the
  enable, the inputs held by case analysis, the register clock pins behind
  the cell and the worst minimum pulse width slack among them. A test mux
  has no gating check, since ``test_mode`` is constant in every mode.
* ``CROSSINGS``, the maximum-delay slack of every transfer word and every
  synchronized level between two clocks, by receiving register (``run``,
  ``ready``, ``closed`` and ``echo`` among them, the last two for the gate as
  the clock controller shows it and the run echo; ``parked`` before release
  1.6), in ``func`` only.

To read them, the integrator looks for the worst figure of each table and
for ``none`` where a figure is expected. The last line of the check,
``check-reports: PASS``, says that every figure was read and none is
negative.
