Barrow-ACQ plan
===============

Barrow-ACQ is the cell-acquisition engine of a crystal-free NB-IoT modem. It
captures 12.8 ms of the downlink, searches it for the NPSS over 1,200 timing
cells and ``LANES`` frequency bins spanning ±30 kHz, accumulates the search
over up to 32 captures and hands the best cell to the demodulator. After
acquisition it closes a frequency-locked loop on the demodulator's pilot
cross-products and keeps the 20-bit oscillator trim, which the sleep unit
corrects for temperature while the core clock is stopped.

The block is one flat level, ``barrow_acq``, on sky130hd, signed off at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with a 75 MHz core clock. There
is no hierarchy to time flat.

``LANES`` is 5. The first synthesis at each allowed lane count gave 31,046,
36,041, 43,765 and 48,060 cells for 4 to 7 lanes, and five lanes come nearest
the planned 37,000. The bins then lie at -30, -15, 0, +15 and +30 kHz. The
block has eight macros where the requirements plan nine: they accept four to
seven lanes, one macro each, so seven to ten macros lie within what is
accepted.

The specification's size figure, 74,000 cells, is a ceiling and not the
plan's size: it stands at twice the requirements' estimate of about 37,000,
because synthesis settings alone move the count by about half. The lane
count is chosen against 37,000, and the ceiling only bounds what synthesis
may make of the RTL.

What is seen at the ports and registers is specified in the interface
specification.
This document gives the structure, the schedule, the clocking and the
floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Intake
     - ``acq_intake``
     - core
     - front-end registers, decimation by 8, capture writes, AGC
   * - Sequencer
     - ``acq_seq``
     - core
     - run and pass schedule, exponent, command and status words
   * - Matched filter
     - ``acq_mf``
     - core
     - 16-sample window, segment sums against both references, broadcast
   * - Bin lane
     - ``acq_lane``
     - core
     - segment rotation, M history, ten products, magnitude, accumulation
   * - Peak
     - ``acq_peak``
     - core
     - best cell and bin, metric sum, ``dm_peak`` port
   * - FLL
     - ``acq_fll``
     - core
     - pilot discriminator, PI update of the trim, reload after wake
   * - Sleep unit
     - ``acq_sleep``
     - sleep
     - sleep and wake, trim register, slope table, temperature steps
   * - APB registers
     - ``acq_apb``
     - APB
     - APB4 slave, configuration, snapshots, partner reset flags
   * - Clocks and resets
     - ``acq_clkctl``
     - all
     - test clock muxes, sleep gate, reset synchronizers, park machine

Kit cells stand only behind wrappers: ``acq_sram`` (the macro with its output
register), ``acq_icg`` (clock gate with test enable), ``acq_clkmux`` (test
clock mux), ``acq_sync`` and ``acq_rst_sync`` (two-flop synchronizers), and
the transfer pair ``acq_xfer_tx`` and ``acq_xfer_rx``.

Pipeline and schedule
---------------------

A run of N captures takes one capture every 4,800 decimated samples, so the
NPSS stands at the same timing cell in every capture. While capture k + 1 is
still far away, the sequencer runs the pass of capture k.

A pass steps hypothesis n from 0 to 2,570, one every two core cycles. The
filter keeps the 16-sample window in a shift register and reads one capture
word (two samples) every second hypothesis. Word w lies in macro w mod 3, so
each capture macro is read once every twelve cycles. In the first cycle of a
hypothesis the filter forms the four segment sums against the minus
reference, and in the second against the plus reference. Both sets go out on
one registered broadcast bus of 80 bits, which every lane registers again at
its input.

Each lane picks the set of its bin, rotates and adds the four segments into
M(n), and shifts M(n) into a 172-entry history. The ten products of one
hypothesis are split over its two cycles. A timing cell is complete every four
cycles, and three cells fill a metric word every twelve cycles, so each lane
macro sees one read and one write every twelve cycles.

Cycle count
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - last capture word written after the last front-end sample
     - about 5
   * - window fill before hypothesis 0
     - about 10
   * - 2,571 hypotheses, two cycles each
     - 5,142
   * - lane pipeline, last read-modify-write, peak compare
     - about 30
   * - total
     - about 5,190, against the limit of 5,999

The figure is measured by the bench as ``capture_cycles``.

Memories
--------

All eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 × 416.5 µm),
three for the capture and one for each of the five lanes. Only port 0 is
used, and port 1 is tied off with ``csb1`` high.

.. list-table::
   :header-rows: 1

   * - Instance
     - Use
     - Words
     - Port 0 accesses
   * - ``u_cap0`` to ``u_cap2``
     - capture
     - 512 each
     - one write per 48 front-end samples during a capture, one read every
       twelve cycles during a pass
   * - ``u_lane[b].u_ram``
     - metrics of bin b
     - 400
     - one read and one write every twelve cycles during a pass

Read data arrives after the falling edge. The typical view gives 0.383 to
0.529 ns from the falling edge. Every ``dout0`` is registered inside
``acq_sram`` with no logic in front, so the read has half a period:

.. code-block:: text

   6.667 ns (half period) - 0.4 ns (uncertainty) - 0.53 ns x k (clock to data) - 0.2 ns (setup)

where k is the slow-to-typical delay ratio of the kit's flops and buffers,
which the constraints apply to the SRAM view at the slow corner. With k near
2 the read keeps about 5 ns. SRAM timing rests on the typical view alone and
is marked as an estimate wherever it is reported.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Stops
   * - ``clk_core``
     - 13.333
     - oscillator divider
     - gated by this block in sleep, and may stop at any time
   * - ``clk_apb``
     - 40
     - host
     - stopped by the host at will
   * - ``clk_sleep``
     - 30,517.578
     - always-on RC oscillator
     - never
   * - ``clk_scan``
     - 40
     - tester
     - test only

Each domain root passes an ``acq_clkmux`` that selects ``clk_scan`` when
``test_mode`` is 1. The core root then passes the sleep gate, owned by the
park machine in ``acq_clkctl``, which runs on the ungated root together with
the core reset synchronizer and the sequencer's command and loop receivers.
They take their words while the core is parked, so that a pending ``START``
is taken at the first gated edge after a wake. The lanes gate their history with their own
``acq_icg``. Every gate's test enable is ``scan_en``. No clock is divided, and
slower rates use enables.

The targets for the trees are 0.6 ns of skew and 3.5 ns of insertion delay on
``clk_core``, and 0.8 ns and 4.0 ns on ``clk_apb`` and ``clk_sleep``, counted
over every sink including the macros' clock pins.

Each domain has one active-low reset, asserted asynchronously and released by
an ``acq_rst_sync`` on its own clock. The release must reach every reset flop
of the core in one cycle, across a floor that is mostly macros. No reset arc
after a synchronizer carries a multicycle or false path.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - ``clk_core``, ``clk_apb``, ``clk_sleep``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``sleep``
     - ``constraints/sleep.sdc``
     - ``clk_sleep``
     - ``test_mode`` 0, ``scan_en`` 0, ``clk_core`` and ``clk_apb`` at 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``clk_scan``
     - ``test_mode`` 1, ``scan_en`` 1, reset ports timed on ``clk_scan``

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - What crosses
   * - sleep
     - core
     - level
     - ``run``, ``ready``
   * - core
     - sleep
     - level
     - the gate as the clock controller shows it and the run echo (from
       release 1.6; ``parked`` before)
   * - core
     - sleep
     - transfer
     - trim words and reload requests from the FLL
   * - sleep
     - core
     - transfer
     - reload word (trim and valid flag)
   * - APB
     - core
     - transfer
     - command word (start and configuration)
   * - core
     - APB
     - transfer
     - status word (busy, tag, capture, peak, metric sum)
   * - APB
     - sleep
     - transfer
     - slope table writes
   * - sleep
     - APB
     - transfer
     - trim and temperature snapshot

Every transfer uses the same pair of modules, so its request, link and
acknowledge are two-flop synchronizers and its data words are qualified by
the synchronized request. In the constraints every crossing is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. What remains
inside the block is the period less the outside delay and the setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Period (ns)
     - Outside (ns)
     - Inside (ns)
   * - ``fe_*``
     - 13.333
     - 8.7
     - 4.23
   * - ``dm_*``
     - 13.333
     - 6.0
     - 6.93
   * - ``apb_*``
     - 40
     - 20
     - 18.8
   * - ``slp_*``
     - 30,517.578
     - 15,258.8
     - 14,343

The 4.23 ns on the front-end ports must cover the register's own delay (about
0.6 ns at ss), its offset from the mean clock arrival and the wire, so the
front-end registers stand at the west edge next to their pins.

Floorplan
---------

Outline
~~~~~~~

Starting utilization is the synthesized standard-cell area, before scan, clock
tree and repair, over the core area that the macros leave free (not over the
rows, which the halos reduce further):

.. code-block:: text

   core area = (3 + LANES) x 284,538 um2 + A_cells / 0.45,    width : height = 3 : 2

With five lanes and the release netlist's 488,850 µm² of cells this is
3,362,641 µm². The height is rounded down to 550 rows of 2.72 µm
(1,496.00 µm), and the width, the area over that height, down to 4,886 sites
of 0.46 µm (2,247.56 µm), so starting utilization stays at 45.0%. A pin ring
of 27 sites (12.42 µm) at the sides, five rows (13.6 µm) at the bottom and
12.4 µm at the top gives a die of 2,272.40 x 1,522.00 µm (3,458,593 µm²),
inside the outline of 3,460,000 µm²
that the specification fixes at RTL freeze. The core is never grown to suit
the macros: the 6.9 µm routing grid of the SRAM columns is met by moving each
macro row by less than one grid step inside the core.

Macro ring
~~~~~~~~~~

The eight macros stand in a ring of three columns and three rows around a
free centre slot of one macro's size. Columns 0 and 2 are flush with the west
and east core edges, and column 1 stands in the middle, so the two vertical
gaps are 99.4 µm wide. The bottom and top rows lie within one grid step of
the core's bottom and top edges, and the two horizontal channels share the
remaining height, 114.8 µm for the south channel and 121.7 µm for the north
channel, which also takes the wires from the APB and demodulator pins.

Port 0 of the macro lies on the bottom and west edges of its R0 view, with
the clock, chip select, write enable and upper address pins within 190 µm of
the bottom-west corner. Every macro is turned so that this corner faces one of
the four inner crossings of gaps and channels, the corners of the centre
slot, and the SRAM clock pins then lie 470 to 580 µm from the core's centre.

.. list-table::
   :header-rows: 1

   * - Slot
     - Macro
     - Orientation
     - Port-0 corner at
   * - west, bottom
     - ``u_cap0``
     - S
     - west gap / south channel
   * - west, middle
     - ``u_cap1``
     - FN
     - west gap / south channel
   * - west, top
     - ``u_cap2``
     - FN
     - west gap / north channel
   * - middle, top
     - ``u_lane[0]``
     - N
     - west gap / north channel
   * - east, top
     - ``u_lane[1]``
     - N
     - east gap / north channel
   * - east, middle
     - ``u_lane[2]``
     - FS
     - east gap / north channel
   * - east, bottom
     - ``u_lane[3]``
     - FS
     - east gap / south channel
   * - middle, bottom
     - ``u_lane[4]``
     - FS
     - west gap / south channel

The capture macros take the west column, next to the intake and the matched
filter. The lanes take the other five slots, so their logic gathers in the
centre slot and the channels around it, where the core clock tree has its
root.

Every macro has a halo of 5 µm without rows, which leaves 1,008,000 µm² of
rows. With the scan swap the placed cells fill about 62% of them:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (µm²)
     - Holds
   * - centre, between the west and east columns and the outer rows
     - 564,000
     - the five lanes' history, products and metric logic, the matched
       filter's broadcast registers, the sequencer, the clock controller,
       most of the peak unit and the FLL
   * - west arms of both channels
     - 147,000
     - the intake at the front-end pins, the matched filter's window and
       capture read registers, lane logic
   * - east arms of both channels
     - 147,000
     - lane logic, the sleep unit at the east pins
   * - gaps north and south of the centre
     - 150,000
     - APB registers under the north-west pins, part of the FLL and the peak
       unit under the north-east pins, reset and test logic near the south
       pins

The gaps north and south of the centre carry the side pins of two macros
each and the wires from their pin mouths. Lane logic that the placer spread
into them left them over capacity at global route, so soft blockages hold
the inner 200 µm of each to 15% of its rows. The placer makes room for wires
where global routes crowd and aims them at 90% of capacity, which spreads
the cells where the port-0 corners meet (``runs/route-4.rst``). The centre
and the arms then fill to about 65% at placement.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Where
   * - west
     - ``fe_*``
     - the mouth of the south channel
   * - north
     - ``apb_*``, ``clk_apb``, ``rst_apb_n``
     - the mouth of the west gap
   * - north
     - ``dm_*``
     - the mouth of the east gap
   * - east
     - ``slp_*``, ``clk_sleep``, ``rst_sleep_n``
     - the mouth of the south channel
   * - south
     - ``clk_core``
     - the middle of the west gap's mouth, the edge point nearest the centre
       of the core clock's sinks that a channel reaches
   * - south
     - ``clk_scan``, ``rst_core_n``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - the mouth of the west gap

Signals may use met1 to met4 only, and the macros block all four, so every
pin stands at the mouth of a gap or a channel. The port-1 pins of six macros
face the core's edge and are tied through the pin ring and the halo.

Routing at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between a channel's west or east arm and the rest of the core
passes a gap's mouth beside a middle-row macro. After the layer adjustments
the global router gives a 6.9 µm gcell column 16 to 17 vertical tracks on
met2 and met4, and the met4 pair in a gap takes four to six of them in each
of its two columns. The 99.4 µm beside ``u_cap1`` or ``u_lane[2]`` therefore
offers about 226 tracks at each mouth. The table gives the nets that cross
each mouth on the layout of commit 20d1468 (run final-10, the layout tool's
global route), whose placement release 1.1 keeps.

.. list-table::
   :header-rows: 1

   * - Mouth
     - Nets across
     - Of these, crossing by the plan
   * - west gap, south of ``u_cap1`` (y = 552 µm)
     - 208
     - ``u_cap2``'s read word (23) and write word and control (25), clock,
       reset, test and scan nets (21)
   * - west gap, north of ``u_cap1`` (y = 966 µm)
     - 181
     - ``u_cap2``'s read word (23) and write word, address and control (36),
       clock, reset, test and scan nets (11)
   * - east gap, south of ``u_lane[2]``
     - 174
     - the sleep unit's ports and ``scan_en`` (10)
   * - east gap, north of ``u_lane[2]``
     - 130
     - clock and ``scan_en`` nets (6)

About 70 of the nets at each west mouth must cross it by the plan. The
rest is lane logic split across the corner. Each lane has about 66,000 µm²
of named cells, most of them its history, and the placer spreads the lanes
over the arms and the centre without regard to their macros' slots. On
final-10, 31,000 µm² of lane 4's cells stand in the south channel's west arm
and 13,000 µm² in the gap south of it, so its history taps, tap selectors
and products cross the corner (about 95 nets at the south mouth), with the
filter's window (19) and the address of ``u_cap0`` (11). Lane 0 stands in
the north channel's west arm in the same way (36,000 µm²). The south mouth then runs at about 92% of its
tracks on average, and the five columns beside the corner, where the wires
from the arm turn north, carry 88 nets on about 83 tracks. The centre slot's
columns further east carry fewer than 10 of 17.

To leave a tenth of the tracks free on those five columns, about 15 nets
must leave them. None of the floorplan and placement levers tried left the
crossings within capacity on several placer seeds (``runs/route-4.rst`` to
``runs/route-trials-12.rst``), and the ones that take lane logic off the
corner cost cell area that the die limit does not allow. At the release's
netlist the die is 1,407 µm² under the limit, about 630 µm² of cells, while
the same RTL with its sums grouped differently synthesized 3,431 µm²
larger.

The crossings hold their nets once the router spends its rounds on them.
The layout tool's global router stopped after six of 100 rounds with 8 edges
over, each still with free tracks, and the detailed router laid 18 to 21
wires across the corner's edges, where the global router counted 16 to 17
tracks. OpenROAD's global router, with the same layer adjustments, routes
the same placement without an edge over. The route stage therefore routes the clock nets in
detail first, on its own global route, so that no trunk detours, and
OpenROAD's global router then routes the signal nets around them with the
overflow gate on its result (``flow/route.tcl``, ``flow/guides.tcl``). Over
placer seeds 1 to 9 that leaves 0 edges over on eight and 2 on seed 5, in
the north channel's east arm (``runs/route-trials-13.rst``). The price is a
dozen nets that detour 0.8 to 1.5 mm round the gaps, mostly ones that ran in
the pin rings beside the outer columns, which OpenROAD's model counts
fuller; the ECO sizes up their drivers and repairs setup a second time on
the new routes.

Port and SRAM timing
~~~~~~~~~~~~~~~~~~~~

The front-end registers stand at the west mouth of the south channel, next to
their pins, so the 4.23 ns inside the block covers their clock offset and a
short wire. The intake's write words then have a full cycle for the channel
to the capture macros, up to about 1,620 µm for the bits of ``u_cap2`` on
release 1.1. The demodulator ports have 6.93 ns inside. The peak unit and
the FLL spread from the centre slot over the north channel into the east
gap's north segment, up to about 1,000 µm from the nearest ``dm_*`` pin on
release 1.1. APB has 18.8 ns and
the sleep ports half a sleep period.

Each SRAM read register is fixed beside its ``dout0`` pin before placement,
in the first three rows past the halo, because read data arrives after the
falling edge and has half a cycle. Address, data and control into a macro are
registered and have a full cycle for up to 500 µm of wire from the lane or
filter logic. The broadcast from the filter to the lanes is registered at
both ends and crosses up to 1,350 µm in one cycle.

Clock and reset distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters at the south mouth of the west gap, about 1,100 µm of
channel from the centre of its sinks. The target of 3.5 ns includes the 5%
late derate, so the tree may take 3.33 ns at ss before it.

The core's test mux stands at the ``clk_core`` pin, and every gate that takes
the core's root stands beside it: twelve in all. The clock controller's sleep
gate clocks the capture macros, the intake, the matched filter, the
sequencer, the peak unit and the FLL. Each lane has a sleep gate of its own,
with the same enable, for its registers and its macro, so that each gated
tree spans one lane and not the whole core. Each lane's history gate and the
matched filter's window gate fold the sleep gate's enable into their own
(``entry_use && clk_open``, ``advance && clk_open``) and take the ungated
root, so that no register passes two gates. Each gate's tree starts at the
pin mouth and runs to its registers. The clock controller's park machine,
synchronizers and reset synchronizer, and the sequencer's command receiver
with its flag of ``rst_apb_n``, stay where the placer puts them, on the
mux's net; the tree builder delays them, and the shallower branches, to the
deepest gated branch, with zero to three buffers between the mux and a gate.
Those buffers are sized from the builder's own wire model and overshoot, so
the tree stage then times each gate's tree and keeps in front of each gate
only as many of them as hold its latest sink within 20 ps of the deepest
tree hung on the mux itself. A register that the builder hangs more than
300 µm from its leaf moves to the nearest leaf of the same tree, and the ECO
splits a leaf whose registers see more than 0.21 ns of slew at ss on the
extracted wires, to keep the clock slew at every register within 150 ps at
tt. The mux is sized up to mux2_8 and
the gates to sdlclkp_4 in the layout, and the tree is built from clkbuf_8 and
clkbuf_16 only.

Clock budget
~~~~~~~~~~~~

Every sink of ``clk_core`` passes the test mux and one gate, or the mux and
the root's small tree. The deepest branches run from the pin mouth to the
far lanes, 1.8 to 1.9 mm of channel away. The table gives the budget of the
deepest branch at ss without the derate, and what the routed layouts of
release 1.1 (run final-5) and of the trimmed tree (run final-9) measured on
their latest paths (``make clock-report``, extracted wires;
``runs/cts-5.rst``, ``runs/cts-6.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Drives
     - Budget (ns)
     - Release 1.1 (ns)
     - final-9 (ns)
   * - port to mux
     - pin
     - 20 µm to the mux
     - 0.04
     - 0.040
     - 0.039
   * - test mux
     - mux2_8
     - the twelve gates beside it, or the builder's buffers in front of them
     - 0.31
     - 0.307
     - 0.368
   * - buffers between the mux and the gate
     - clkbuf_8
     - none on the deepest branch
     - 0
     - 0.596 (two)
     - 0.267 (one)
   * - gate
     - sdlclkp
     - its tree's root buffer beside it
     - 0.34
     - 0.344
     - 0.333
   * - root buffer
     - clkbuf_16
     - the entry wire toward the lane
     - 0.42
     - 0.559
     - 0.437
   * - branch levels
     - clkbuf_16
     - up to 500 µm of branch and two to four buffers each
     - 3 x 0.42
     - 0.449, 0.554
     - 0.414, 0.454, 0.585
   * - leaf
     - clkbuf_8 or clkbuf_16
     - up to 64 register or SRAM clock pins within 100 µm
     - 0.42
     - 0.498
     - 0.404
   * - total before the derate
     -
     -
     - 2.79
     - 3.346
     - 3.302
   * - with the 5% late derate
     -
     -
     - 2.93
     - 3.514
     - 3.467

The budget leaves 0.57 ns, about one stage, against the 3.5 ns target for
the difference between the tree stage and the routed extraction, which
measured 0.13 ns on release 1.0 and 0.17 to 0.34 ns on the builds of this
structure. The sinks behind the other gates take the same stages, because
the builder balances every branch to the deepest. Release 1.1 missed by
0.014 ns: the builder put two buffers in front of the branch that ended
latest on the routed layout, and three stages driving the long wires to the
far lanes took 0.55 ns where the budget allows 0.42. With the padding
trimmed, run final-9 meets with 0.033 ns to spare. Its latest branch keeps
one buffer in front of lane 2's sleep gate, ends at ``u_lane[2]``'s unused
``clk1`` pin at the core's east edge, and its fourth level takes 0.585 ns
where the budget allows 0.42. Run final-10 (commit 20d1468) met with
0.037 ns to spare (3.298 ns without the derate), its latest sink a history
register of lane 1. Release 1.1, run final-11, keeps that tree and routes
the clock nets before the signal nets, and meets with 0.051 ns to spare
(3.285 ns without the derate).

Release 1.0 had nine stages on its deepest path: a root buffer at the pin,
the test mux at the centre, two trunk buffers, the history gate and four
levels behind it (4.144 ns with the derate on the routed layout). The mux at
the pin took the root buffer and the two trunk buffers out of every branch,
folding the sleep stop into the filter's window gate took its second gate
out, and a sleep gate for each lane keeps each gated tree to one lane.

The reset release leaves the core reset synchronizer in the clock controller,
which runs on the ungated root. Its clock pin must be balanced with the
leaves, so that the release does not reach nearby flops ahead of their edge.
The reset flops are control logic in every unit, up to about 1,400 µm from
the synchronizer, and the release has a full cycle for its tree.

The scan chains are stitched from a first placement that sees the pins, and
again on the real placement.
Density is reported for the centre, the arms, the gaps and the core, and
global route must leave no edge over capacity before detailed routing.

Power grid
----------

The grid uses met4 stripes in the channels and gaps, 1.6 µm wide, and met5
stripes over the whole core, joined to each macro's met4 supply pins by via
stacks. A met4 stripe and its via stacks down to the rails take about four of
the 17 vertical tracks of the gcell column it stands in, and the gcell
columns beside the crossings' corners are where global route runs short: the
grid of release 1.0 put a stripe 9 µm from the west column and one 4 µm from
the east column, in the columns that held its overflow. The met4 stripes
therefore stand in VPWR and VGND pairs 6.9 µm apart, one pair in the middle
two gcell columns of each gap, and the pair pitch is the distance from one gap
to the next (a macro and a gap, 782.5 µm) over 11, 71.1 µm, so that both
gaps get the same places and the nearest pairs outside a gap stand 18 µm
from the column lines, clear of the corners in the channels too. Signals route on met1 to
met4. Static IR drop is held to 2% of the supply on each rail, with 4 mW for
each active macro, fed at the ends of the met5 stripes.

Scan
----

Every flop of the three functional domains is swapped for its scan twin after
the floorplan, and the eight chains are stitched by location after a first
global placement. The placement stage stitches them again on its own global
placement, before any repair: each chain keeps a run of the serpentine of
50 µm bands, and takes its flops in nearest order, so that no link jumps
across a macro where a band meets one. Each chain holds flops of one domain:
the core takes six chains, the APB and sleep domains one each. No chain ends on a
synchronizer's first stage. ``scan_en`` has its own buffer tree.

Verification
------------

The reference model implements the interface specification's arithmetic bit
for bit and writes the bench's inputs and expected results. The top-level
bench is written from the specification and checks the block against those
results through its ports alone. Its SRAM model adds one check from this
plan: no macro takes two reads, or two writes, within twelve cycles, which
is the port-0 rate given under Memories.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - two captures with a sample every cycle, pilots and back-pressure; the
       ``capture_cycles`` figure and the activity for power
   * - ``stops``
     - 20 stops and restarts of the core and APB clocks, results bit-exact
   * - ``resets``
     - each reset alone in mid-traffic and an access in the first cycle after
   * - ``reset_min``
     - resets at their minimum length, alone and together, across transfers
   * - ``stopped_partner``
     - a sender reset while its partner's clock is stopped
   * - ``apb_reset``
     - APB accesses into each partner's reset
   * - ``dither``
     - temperature dither across a segment boundary
   * - ``single``, ``runs32``
     - runs of 1 and 32 captures
   * - ``bins``
     - outer bins and a timing between samples
   * - ``slow_sleep``
     - a sleep and wake cycle at the real sleep clock
   * - ``agc``
     - gain steps between captures, a sleep reset while receiving, a capture
       whose peak lies between the thresholds, and a peak word that waits
       past a further capture window
