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
the planned 37,000. The bins then lie at -30, -15, 0, +15 and +30 kHz, and the
block has eight macros where the requirements name nine.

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
the core reset synchronizer. The lanes gate their history with their own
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
     - ``parked``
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

Starting utilization is the synthesized standard-cell area, before scan, clock
tree and repair, over the core area that the macros leave free:

.. code-block:: text

   core area = (3 + LANES) x 284,538 um2 + A_cells / 0.45,    width : height = 3 : 2

With five lanes and 489,373 µm² of cells this is 3.36 mm², about 2,246 x
1,498 µm. The top edge of every macro row must sit 0.8 µm above a multiple of
6.9 µm, so the height moves in steps of the row grid, and the width then
gives the area. At the formula's area the nearest height (549 rows,
1,493.28 µm) left 65 to 840 gcell edges over capacity at global route,
depending on where the placer put the lanes. We grow the core by one step of
that grid, to 554 rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,252.62 x 1,506.88 µm (ratio 1.495)
   * - die
     - 2,277.46 x 1,537.92 µm
   * - growth over the formula
     - 0.9 % of core area
   * - starting utilization
     - 43.8 %

The die keeps at least 12 µm outside the core for the pins. The floorplan
script prints the derivation, the growth and its reason.

The macros stand in three rows, each flush with the east core edge and with
port 0 facing a logic channel:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Port 0 faces
   * - north, flush with the core top
     - lanes 0 to ``LANES``/2 - 1
     - N
     - channel A
   * - middle
     - capture 0 to 2
     - N
     - channel B
   * - south, flush with the core bottom
     - the other lanes
     - FS
     - channel B

Columns are 60 µm apart, which leaves room for the address and control pins
on each macro's west edge. The west strip is at least one column gap wide
(83 µm) and holds the front-end registers next to their pins. With five lanes
the north row has two macros, and the free corner at the north-west, 826 µm
wide, holds the APB registers, the FLL, the peak unit, the matched filter and
part of the lanes' logic. The rule places 3 + ``LANES`` macros for 4 to 7
lanes, and with seven the south row has four columns.

The rest of the height goes to two channels. Channel B takes the port-0 pins
of the capture and south rows and channel A those of the north row, so B gets
two thirds (176.9 µm) and A the rest (80.4 µm). Channel A must stay near
80 µm: lanes that the placer puts in the free corner send their SRAM nets
along it, and below that its horizontal layers overflow. Channel B is rounded
so that the middle row also meets the 6.9 µm grid.

Every macro has a halo of 10 µm without rows. Soft blockages keep logic out of
the column gaps and out of the first 200 µm of channel A, where the wires from
the free corner enter it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Where
   * - west
     - ``fe_*``
     - anywhere along the strip
   * - north
     - ``dm_*``, ``apb_*``, ``clk_apb``, ``rst_apb_n``
     - above the free corner
   * - south
     - ``clk_core``
     - at the foot of the south row's column gap nearest the middle of the core
   * - south
     - ``clk_scan``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - below the west strip
   * - east
     - ``slp_*``, ``clk_sleep``, ``rst_sleep_n``
     - at the height of channel A

Before the tree is built, the test muxes, the sleep gate and each lane's
history gate are moved to the centre of the clock pins behind them. The
clock pin's place takes about 700 µm of wire off the root of the core tree.

The scan chains are stitched from a first placement that sees the pins, and
they keep each lane's history registers where that placement put them. The
routing of the channels depends on that arrangement more than on small
changes of the outline. Density is reported for the strip, each channel and
the core, and each channel's routing demand is checked at global route. At
554 rows global route still leaves about ten edges one track over capacity
in channel B, so the outline is not yet final.

Power grid
----------

The grid uses met4 stripes in the channels and the strips and met5 stripes
over the whole core, joined to each macro's met4 supply pins by via stacks.
Signals route on met1 to met4. Static IR drop is held to 2% of the supply on
each rail, with 4 mW for each active macro, fed at the block's pins on met5.

Scan
----

Every flop of the three functional domains is swapped for its scan twin after
the floorplan, and the eight chains are stitched by location after a first
global placement. Each chain holds flops of one domain: the core takes six
chains, the APB and sleep domains one each. No chain ends on a
synchronizer's first stage. ``scan_en`` has its own buffer tree.

Verification
------------

The reference model implements the interface specification's arithmetic bit
for bit and writes the bench's inputs and expected results. The top-level
bench is written from the specification and checks the block against those
results through its ports alone.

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
     - gain steps between captures, and a sleep reset while receiving
