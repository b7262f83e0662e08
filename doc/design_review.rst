Design review
=============

The plan and each later change of it were reviewed against the requirements, by reading and
arithmetic only. Each row gives the failing case that was shown, its
severity, what the plan does now, and the test or run that covers it. Rows
R1 to R13 come from the first review and S1 to S6 from the second. Rows T1
to T7 come from a review of the revised floorplan (the macro ring around a
free centre slot), made before its first run. Rows U1 to U6 come from a
review of the revised clock structure, power grid and a proposed alignment
of the macro columns to the gcell grid; one build of the aligned columns
had already run, through a rebuild of a trial folder, when the review
returned. Rows V1 to V8 come from a review of a proposed turn of lane 4's
macro toward the south-east crossing, made before any run of it. Rows W1 to
W5 come from a review of a proposed swap of ``u_cap2`` and lane 4's macro,
which would have put all three captures at the south-west crossing, made
before its first run; the swap then ran and was not kept. Rows X1 to X4 come
from a review of a proposed move of the gaps' met4 pairs beside the middle
column, made before its first run; the move then ran and was not kept.
Rows Y1 to Y16 come from a review of a proposed pair of routing corridors
beside the outer columns (the west column moved 15.18 µm east, the middle and
east columns onto the gcell grid), made before its first run; the corridors
then ran, with the fixes that the review asked for before a run, and were not
kept. Rows Z1 to Z17 come from a second review of a turn of lane 4's macro
toward the south-east crossing, made before any run of it; the measurement
that rows Z2 and Z5 asked for showed the crossing without room, and the turn
was not made. Rows AA1 to AA9 come from a review of a proposed ring with the
west column's middle slot free and ``u_cap1`` in the centre slot, made before
its first run; two of its variants then ran at one seed and were not kept.
Rows AB1 to AB7 come from a review of a proposed swap of ``u_cap2`` and lane
0's macro, made before its first run; the swap then ran at three seeds and
was not kept.
Rows AC1 to AC7 come from a review of a proposed move of the middle column
onto the router's grid, together with three RTL changes that take lane 4's
taps and ``u_cap2``'s words off the west gap, made before the move's first
run. Rows AD1 to AD6 come from a second review, of holding the die to the
limit when the netlist grows and of a taller south channel, made before
their first runs. Neither the move nor the RTL changes were kept
(``runs/route-trials-9.rst``). Rows AE1 to AE4 come from a review of a proposed
move of the core clock and test pins to the east gap's south mouth, and rows
AF1 to AF5 from a review of a proposed move of the middle column one gcell
east, and rows AG1 to AG5 from a review of a proposed routing corridor beside
the core's west edge (``u_cap1`` moved 34.5 µm east, ``u_cap2`` turned to
R0). The reviews were made before any run, and none of the changes was
made (``runs/route-trials-11.rst``). Rows AH1 to AH9 come from a review of a
proposed corridor without rows beside the core's west edge, with every
capture macro's port-0 corner turned to the west end, made before its first
run; the change then ran at six seeds and was not kept
(``runs/route-trials-12.rst``).
Rows AI1 to AI10 come from a review of release 1.2's detection threshold
(the specification change and the ECO plan in the release 1.2 ECO plan),
made before the RTL patch was written, and row AI11 from the bench written
to cover them.
Rows AJ1 to AJ6 come from a review of the first plan of release 1.3 (the
snapshots after an APB reset), made before its RTL patch was written. That
plan changed how a transfer's receiver arms itself; row AJ1 showed that the
change opened a second way into an older fault, and the plan was revised.
Rows AK1 to AK6 come from a second review, of the revised plan, made before
its RTL patch was committed, and row AK7 from the bench written to cover
them. Rows AL1 to AL5 come from a review of release 1.4 (the release 1.4
plan and the specification), made before its first layout run. Rows AM1 to
AM8 come from a review of the first release 1.5 plan, in which the command
link stayed four-phase, and rows AN1 to AN7 from a review of the two-phase
command link that replaced it; both were made before the release's final
layout run, as was the third review, of the revised link and clock controller, which
gave rows AO1 to AO4. Rows AP1 to AP9 come from a review of the first release
1.6 change and from the bench written for it, both before the release's final
layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hypotheses every 2 samples put the NPSS symbols up to one sample off
       the grid, so a timing halfway between cells keeps 17% of the aligned
       metric.
     - serious
     - One hypothesis per sample (2,571 a pass), symbol offsets 0, 17, 34,
       51, 69, 86, 103, 120, 137, 154, 171, and a timing cell takes the larger
       of its two hypotheses.
     - model detection table; bench run ``bins`` (``half_sample``)
   * - R2
     - The 17- and 18-sample products differ by 45° at ±30 kHz, which loses up
       to 28% at the outer bins.
     - moderate
     - The 18-sample product is turned back by one sample of the bin's
       offset.
     - model detection table; bench run ``bins``
   * - R3
     - Stepping up across a segment boundary used one slope and stepping down
       another, so a dithering temperature code walked the trim away.
     - serious
     - A step between t and t+1 uses the segment of t in both directions.
       t_ref is loaded at sleep entry.
     - bench run ``dither``
   * - R4
     - Sizing by cell count could pick five lanes and break a floorplan drawn
       for nine macros.
     - serious
     - ``LANES`` is set at the first synthesis, before the floorplan, which
       places 3 + ``LANES`` macros by query.
     - sizing record in runs/; floorplan script
   * - R5
     - A fixed magnitude scale saturates neighbouring bins at 32 captures.
     - moderate
     - Replaced by the shared exponent of S3, which never saturates.
     - bench runs ``single`` and ``runs32``
   * - R6
     - Run and park as one four-phase transfer break when one side resets
       alone.
     - serious
     - ``run`` and ``parked`` are levels that each receiver follows. The gate
       starts closed after ``rst_core_n``.
     - bench runs ``resets`` and ``reset_min``
   * - R7
     - A sender reset while the receiver's clock is stopped left the
       receiver's acknowledge high and dropped the next word.
     - serious
     - Acknowledge synchronizers reset to 1, launch registers are not reset,
       and the link level of S6.
     - bench run ``stopped_partner``
   * - R8
     - The APB side could not tell that a partner was in reset, so a slope
       write completed without error.
     - serious
     - Configuration and status live in the APB domain, starts are posted,
       and the APB keeps a reset flag for each partner. Such accesses end with
       ``apb_pslverr``.
     - bench run ``apb_reset``
   * - R9
     - Shift mode left recovery and removal through the reset bypass untimed.
     - serious
     - The reset ports are inputs timed on ``clk_scan`` in shift mode.
     - sign-off timing, mode ``shift``
   * - R10
     - A 10% derate on the typical-only SRAM view does not cover the slow
       corner.
     - serious
     - The SRAM view is derated late at the slow corner by the slow-to-typical
       ratio of the kit's flops and buffers.
     - placed and routed timing at ss, SRAM read paths
   * - R11
     - A real-rate sleep clock costs seventeen times the two captures in
       simulation.
     - moderate
     - The sleep period is a bench setting. One run keeps 32.768 kHz.
     - bench run ``slow_sleep``; run times
   * - R12
     - Splitting the channels by macro count put one channel at 74% density.
     - moderate
     - Each channel holds three lanes and the split follows their cell area.
     - placement record, density per channel
   * - R13
     - The front-end wire allowance was stated loosely.
     - minor
     - 4.23 ns remain inside the block, so the front-end registers stand at
       the west edge.
     - sign-off port timing on ``fe_*``
   * - S1
     - The segment step is π at both +30 and -30 kHz, so the outer lanes
       compute the same filter output and a tie reports -30 kHz for a +30 kHz
       cell.
     - serious
     - Two segment-sum sets against references turned by -15 and +15 kHz.
       Negative bins use the first, the others the second.
     - model cases ``bin_p30``, ``bin_m30``; bench run ``bins``
   * - S2
     - Captures that start when the previous pass ends fall at another phase
       of the 10 ms NPSS period, so 32 captures add noise only.
     - serious
     - Capture k starts 4,800·k decimated samples after the run's first, by a
       counter that runs through every pass. The core parks only between
       runs.
     - bench runs ``workload`` and ``runs32``
   * - S3
     - A fixed shift by ⌈log2 N⌉ before accumulation sets every weak value to
       0 at 32 captures.
     - serious
     - One exponent shared by all lanes, starting at 0, raised after a pass
       in which a metric passed 511, with the stored metrics halved during
       the next pass.
     - model case ``runs32``; bench run ``runs32``
   * - S4
     - ``rst_sleep_n`` alone left a running oscillator on the reset trim and
       sent a fixed ``run`` level to the core.
     - serious
     - A ``ready`` level, low after the sleep reset until the unit has read
       ``parked``. The clock controller holds the gate while it is low, and
       the FLL sends its trim again when it rises.
     - bench runs ``agc`` (sleep reset while receiving) and ``resets``
   * - S5
     - A pilot taken before the FLL's reload after a wake or core reset
       replaced the kept trim.
     - serious
     - The FLL asks for the reload word and takes no pilot and sends no trim
       until it has arrived.
     - bench runs ``slow_sleep`` and ``resets``
   * - S6
     - A stale request in a stopped receiver acknowledged a new word before
       the receiver had taken it.
     - serious
     - A link level that the sender drops at reset and the receiver echoes.
       The sender loads data only once the echo is high and the acknowledge
       low.
     - bench run ``stopped_partner``; transfer-pair check ``check-xfer``
   * - T1
     - The 10 µm halos leave 970,000 µm² of rows. With the scan swap the
       cells start at 66% of them, and the lanes alone need more rows than
       the centre and the east arms hold at the placer's density.
     - serious
     - Halos of 5 µm (1,008,000 µm² of rows). Each lane's history is held
       in a box of the centre at 75% during global placement, so that the
       rest of the lane's logic sits around it. Density is reported for the
       centre, the arms and the gaps, and global route must leave no
       overflow, since the outline cannot grow.
     - density report of each placement; global route of run final-4,
       which still leaves 14 edges over (open)
   * - T2
     - Seven stages at 0.35 to 0.45 ns give 3.1 ns before the derate, but
       the target includes the 5% late derate, the entry wire is 1,100 µm,
       not 750 µm, and two leaf levels for 2,064 registers need a fanout of
       45. Measured stages give 3.2 to 4.1 ns.
     - serious
     - A stage budget from measured stages for each sink group. Each lane's
       history stands compact beside its gate. The sleep stop is folded into
       the enable of each history gate, which then takes the ungated root,
       so 10,320 of the 14,336 core sinks pass one gate fewer.
     - clock report at the tree stage and on the final layout
       (``runs/cts-4.rst``); 4.144 ns at ss, still open
   * - T3
     - The port-1 pins of six macros face the core's edge, where only the
       12.4 µm pin ring can reach them.
     - moderate
     - The tie-offs route through the pin ring and the halo, as they did on
       the previous outline's east-flush rows, whose LVS and DRC were
       clean.
     - global route without overflow; sign-off DRC and LVS
   * - T4
     - The region table put the FLL near the south pins while the port
       timing put its registers in the north gaps.
     - moderate
     - The FLL and the peak unit stand in the north-east gap with the
       demodulator pins; the table is corrected.
     - sign-off port timing of ``dm_*``
   * - T5
     - Several figures in the floorplan section did not follow from its own
       numbers (site count, die width, SRAM clock distances, wire lengths
       of the intake, reset and broadcast).
     - minor
     - Corrected, and the floorplan script prints the outline figures.
     - floorplan log of each run
   * - T6
     - Reset removal depends on the reset synchronizer's clock pin being
       balanced with the leaves, which the plan did not require.
     - minor
     - Stated as a requirement of the tree.
     - sign-off removal checks at ss and ff in every mode
   * - T7
     - The plan gave no met4 stripe pitch, although the stripes share the
       gaps with the pin mouths.
     - minor
     - Stated: met4 stripes of 1.6 µm, a pair every 54.28 µm, take 6% of
       the met4 tracks in a gap; at 27.14 µm the crossings lost tracks to
       them.
     - global route of the gaps; sign-off IR drop
   * - U1
     - The test mux reaches the gates through a buffered tree, because the
       clock controller's own root registers share the mux's net with them;
       the budget's path (mux, gate, tree) is not what the builder makes.
     - serious
     - Measured: the builder puts zero to three buffers between the mux
       and each gate, to delay the shallower branches. Moving the root
       registers beside the mux made the padding worse, and removing the
       buffers after the tree left the root registers 3 ns early; neither
       was kept. The budget counts the deepest branch, which the builder
       leaves unpadded.
     - ``runs/cts-5.rst``, tree-stage paths of each trial
   * - U2
     - The budget left 0.01 ns of margin, and allowed the entry stage 500 µm
       where the far lanes lie 1.8 to 1.9 mm from the pin.
     - serious
     - The budget now counts the branch to the farthest lane with its
       measured stages; the target stays open in ``signoff/pending`` with
       the stage that limits it.
     - clock report on the routed layout
   * - U3
     - The plan cited records that did not exist yet.
     - moderate
     - ``runs/cts-5.rst`` and ``runs/route-5.rst`` written.
     - this repository
   * - U4
     - Stripes at a step of 27.85 µm stood 7.4 µm outside the column lines
       in the channels, beside the port-0 corners, and straddled gcell
       boundaries in the gaps.
     - serious
     - The met4 stripes stand in pairs 6.9 µm apart, one pair in the middle
       of each gap, at a pair pitch of 71.1 µm, so the nearest pairs
       outside a gap stand 18 µm from the column lines.
     - global route over four placer seeds (``runs/route-5.rst``); sign-off
       IR drop
   * - U5
     - The aligned columns' figures were wrong (east sliver 4.6 µm) and left
       the die within 7 µm² of the outline for one more site.
     - moderate
     - The alignment was dropped: over three seeds it left 96, 31 and 62
       edges over capacity, against 31, 68 and 29 with flush columns, and
       moved the overflow into the pin ring.
     - ``runs/route-5.rst``
   * - U6
     - A comment in the clock-tree stage described leaf gates that the flow
       did not make.
     - minor
     - The leaf-gate option was removed with its comment.
     - ``flow/cts.tcl``
   * - V1
     - Earlier trials with lane 4 turned south (295 and 500 edges over
       against 40 and 258) argue against the turn.
     - serious
     - The turn was not made.
     - ``runs/route-4.rst``, trials r9 and v2
   * - V2
     - The overflow at the south-west crossing lies beside ``u_cap1``'s
       corner, not lane 4's, so the turn relieves the wrong corner.
     - serious
     - Not made; the crossing's overflow is recorded with its nets in
       ``runs/route-5.rst``.
     - ``runs/route-5.rst``
   * - V3
     - With lane 4's logic moved east, the clock pin would no longer stand
       at the mouth nearest the sinks' centre and the floorplan check
       would fail.
     - serious
     - Not made.
     - ``make check``
   * - V4
     - With lane 4's logic left west, its SRAM inputs would lie 900 to
       1,050 µm from its logic, over the 500 µm the plan allows.
     - serious
     - Not made.
     - sign-off setup
   * - V5
     - Port 1 of each macro is not all tied off: ``clk1`` takes the core
       clock, and ``addr1[7:8]`` face a channel.
     - moderate
     - Left as it is and written down here; ``clk1`` counts as a sink of
       the clock report. Row T3's wording is corrected by this row.
     - clock report sink count (14,336 with the eight ``clk1`` pins)
   * - V6
     - The floorplan check accepts either orientation in the middle-bottom
       slot, so it does not hold the orientation table.
     - moderate
     - The check holds every macro to the slot and orientation of the plan's
       table (row W5); it fails on the swapped ring of row W2.
     - ``make check``
   * - V7
     - The plan's clock section named seven gates at the mux where the RTL
       has twelve (each lane's own sleep gate).
     - moderate
     - The clock section describes the twelve gates.
     - ``doc/plan.rst``, Clock and reset distribution
   * - V8
     - The reset distance in the plan (about 1,400 µm) no longer holds with
       the reset synchronizer's clock at the pin mouth.
     - minor
     - The root registers, the reset synchronizer among them, no longer
       move beside the mux (row U1), so the plan's distance stands.
     - sign-off recovery checks
   * - W1
     - The swap was argued from the capture write bus and ``u_cap2``'s read
       data crossing the west gap, while the nets that the release's report
       lists on the edges beside ``u_cap1`` are lane 0, lane 4 and filter
       nets.
     - serious
     - Both kinds are there: on the placement setting of ``runs/route-6.rst``
       the edge beside ``u_cap1``'s south-east corner lists capture read and
       write nets with their repair buffers beside lane and filter nets. The
       swap was judged by trial, not by the count.
     - ``runs/route-6.rst``, trials sw and swB
   * - W2
     - Lane 4's logic, 66,356 µm² of it, would move into the north channel's
       west arm, which has room for about 20,000 µm² more, and spill into the
       gap strip beside ``u_cap1``.
     - serious
     - The swap ran at seeds 1 to 3: 34, 3 and 18 edges over, and 33, 27 and
       25 with the new placement setting, most of them in the east pin ring
       and the east gap. It was not kept.
     - ``runs/route-6.rst``, trials sw and swB
   * - W3
     - With lane 4 at the north-west crossing the sinks' centre moves north
       of the core's middle, where the plan's clock-pin rule would pick the
       west gap's north mouth.
     - serious
     - Not kept (row W2). The floorplan check failed on the swapped ring
       with ``clk_core is not in the south mouth nearest its sinks' centre``.
     - ``make check``
   * - W4
     - The proposal's clock distances were off (pin at x 745, lane 4's
       ``clk0`` 443 to 1,180 µm from it) and left out ``clk1``.
     - minor
     - Not kept (row W2).
     - none
   * - W5
     - The plan and the review record were not part of the proposal, and
       row V6 stayed open although a slot table would close it.
     - moderate
     - The floorplan check now holds each macro to its slot and orientation
       from a table that matches the plan's; the swap is recorded here and in
       the run record.
     - ``make check``
   * - X1
     - The proposed grid asked for twice its pairs, because the stripe count
       counts VPWR and VGND sets, so a pair would have stood back at the
       west gap's centre and another beside ``u_lane[2]``.
     - blocks the run
     - The count was corrected before the run, and the stripes of the trial
       grid were read back from its database (10, 11 and 10 pairs).
     - ``runs/route-6.rst``, trials P1 and P2
   * - X2
     - Of the 20 edges over capacity on the release grid at seeds 1 to 4,
       one lies in a gap pair's columns, so freeing those columns was not
       shown to help, and the west pair would stand beside ``u_lane[0]``'s
       corner, which already ran over.
     - serious
     - Both pairs moved: 9, 9 and 7 edges over at seeds 1 to 3, with new
       edges at the north-west crossing; the east pair alone: 14, 8 and 8,
       against 3, 4 and 6 on the release grid. Not kept.
     - ``runs/route-6.rst``, trials P1B and P2B
   * - X3
     - The plan's Power grid section would not have described the new grid.
     - moderate
     - Not kept (row X2); the section stands.
     - none
   * - X4
     - The proposal's figures for the east arms' pairs and the longest rail
       run were off (1,598.33 µm, 84.9 µm).
     - minor
     - Not kept (row X2).
     - none
   * - Y1
     - Trial balign put the columns on the gcell grid with 96.6 µm gaps and ran
       over in the pin ring (96, 31 and 62 edges), and the proposal aligns them
       again without saying why the pin ring would hold this time.
     - serious
     - The corridors ran on seeds 1 to 3 and left no edge over in either pin
       ring; the edges went back to the crossings instead.
     - ``runs/route-7.rst``, trials A and B
   * - Y2
     - The north-west crossing narrows from 99.36 to 82.8 µm against 126 to 166
       vertical tracks used, with the columns beside ``u_lane[0]`` at 13 to 16
       of 17.
     - serious
     - Ran as proposed and with both gaps at 89.7 µm: the west gap's north
       segment ran over on one seed of each (26 edges each). Not kept.
     - ``runs/route-7.rst``, trials A1 and B3
   * - Y3
     - The stripe pitch rule assumed equal gaps, and with the proposed gaps a
       pair would have stood 11 µm from the east column line.
     - serious
     - The trial grid took its pitch from gap centre to gap centre (70.255 µm).
       Not kept with the corridors.
     - ``runs/route-7.rst``, trials A and B
   * - Y4
     - The soft blockages of the gap arms took the west gap's width for both
       gaps.
     - serious
     - Each gap's arms now take that gap's own width (0.46 µm wider in the east
       gap of the release ring).
     - ``flow/floorplan.tcl``; ``runs/route-7.rst``, trial F
   * - Y5
     - The corridor also carries the west macros' port-1 ties and ``clk1``
       leaves, which were not counted.
     - moderate
     - No pin-ring edge ran over in the trials. Not kept.
     - ``runs/route-7.rst``
   * - Y6
     - The corridor turns at the ``fe_*`` pin mouth, which ran over in route-4.
     - moderate
     - No edge at that mouth ran over in the trials. Not kept.
     - ``runs/route-7.rst``
   * - Y7
     - Both mouths of the west gap shrink to 72.8 µm between halos.
     - moderate
     - Not kept; the release mouths stand.
     - none
   * - Y8
     - The clock margin is 33 ps, and a placement change alone moved the latest
       sink by 0.13 to 0.17 ns.
     - moderate
     - The tree stage's bound was read on every trial (3.04 to 3.34 ns). Not
       kept; the release's clock report is the acceptance.
     - ``runs/route-7.rst``; ``make clock-report``
   * - Y9
     - About 23,600 µm² of rows would be lost beside the west column.
     - moderate
     - Not kept.
     - none
   * - Y10
     - A hard blockage in the corridor would not outlive placement, which
       removes every blockage.
     - moderate
     - The trial floorplan left no rows in the corridor beside the macros (rows
       under 14 µm are cut), which its DEF showed.
     - ``runs/route-7.rst``
   * - Y11
     - The floorplan check tests flush columns and a pin reach of 11.9 µm,
       which a corridor defeats.
     - moderate
     - Not kept, so the check stands.
     - ``make check``
   * - Y12
     - The proposal had no derivation, demand from one seed and no acceptance
       rule.
     - moderate
     - The trials were judged on seeds 1 to 3 against the release setting on
       the same seeds.
     - ``runs/route-7.rst``
   * - Y13
     - Unfed met1 rail ends at the core's edges grow from about 18 to 40 µm.
     - minor
     - Not kept.
     - none
   * - Y14
     - Scan links may restitch through the corridor.
     - minor
     - Not kept.
     - none
   * - Y15
     - The plan's outline figures (sites, die height) differ from the release's
       floorplan printout.
     - minor
     - The Outline section now takes its figures from the floorplan of the
       release.
     - ``doc/plan.rst``, Outline
   * - Y16
     - The change cannot remove the flow of lane 4, lane 0 and the matched
       filter through ``u_cap1``'s south-east corner.
     - moderate
     - So it proved: every trial kept one to three edges there. The overflow
       stays in ``signoff/pending``.
     - ``runs/route-7.rst``; ``signoff/pending``
   * - Z1
     - The turn cannot close the overflow item: at most one to five edges a
       seed lie beside ``u_cap1``'s corner, and ``u_cap2``'s buses, lane 0's
       west-arm half and the filter's window stay where they are.
     - serious
     - Not made; the item stays in ``signoff/pending``.
     - ``signoff/pending``
   * - Z2
     - The south-east crossing was not measured where lane 4's logic would go.
       Its north side is ``u_lane[2]``'s south-west corner, the mirror of
       ``u_cap1``'s.
     - serious
     - Measured on run final-10: across y = 552 µm the columns at x 1,538 to
       1,566 µm carry 16 or 17 tracks of 17, and the partial column beside
       ``u_lane[2]`` 10 of 9, so the crossing has no room for lane 4. Not made.
     - ``runs/route-7.rst``; run final-10
   * - Z3
     - The south channel's east arm (about 71,000 µm² of rows, 65% full) has no
       room for the about 38,000 µm² of lane 4 that now sits west.
     - serious
     - Not made (row Z2).
     - none
   * - Z4
     - The east pin ring already carries ``u_lane[2]``'s port-1 ties, and the
       capture swap that moved lane 4 ran over there.
     - moderate
     - Not made.
     - ``runs/route-6.rst``
   * - Z5
     - The rows that lane 4 leaves beside the south-west corner may fill with
       lane 0's logic, whose nets cross the same cut, and the share of lane 4's
       own nets there was not measured.
     - serious
     - Not made.
     - none
   * - Z6
     - Rows V3 and V4 still hold together: if lane 4's logic moves east the
       clock pin must move, and if it stays west its SRAM inputs lie 900 to
       1,050 µm away.
     - serious
     - Not made.
     - none
   * - Z7
     - The plan's clock pin rule, the check's 5% tolerance and the proposal
       disagree, and the pin is set before the placement that decides the
       sinks' centre.
     - moderate
     - Not made; the rule and the check stand as they are.
     - ``make check``
   * - Z8
     - With the pin at the east mouth, the west column and lane 0's west-arm
       half become the far sinks, against 37 ps of insertion margin.
     - serious
     - Not made.
     - ``make clock-report``
   * - Z9
     - ``clk_scan`` and ``test_mode`` would cross about 783 µm to a moved mux,
       and the reset synchronizer must stay balanced with the leaves.
     - moderate
     - Not made.
     - none
   * - Z10
     - The read path after the falling edge holds, since read registers are
       placed beside ``dout0`` in R180 too.
     - minor
     - None needed.
     - ``flow/place.tcl``
   * - Z11
     - The power grid is symmetric about both gaps and R180 already serves
       ``u_cap0``.
     - minor
     - None needed.
     - none
   * - Z12
     - The floorplan check's slot table holds lane 4 as MX, so a turned ring
       fails it.
     - moderate
     - Not made.
     - ``make check``
   * - Z13
     - The plan's orientation, pin, region and clock budget tables would all
       change.
     - moderate
     - Not made.
     - none
   * - Z14
     - Row V1's trials ran on route-4's older setting, but they are the only
       trials of this turn and both were much worse.
     - moderate
     - Not made.
     - ``runs/route-4.rst``
   * - Z15
     - Row V2 holds in part: the turn can relieve only lane 4's own share of
       the flow through ``u_cap1``'s corner.
     - moderate
     - Not made.
     - ``runs/route-7.rst``
   * - Z16
     - The proposal misquoted route-7 (1,182 of lane 4's registers, not of its
       history registers) and gave figures without run and seed.
     - minor
     - Not made.
     - none
   * - Z17
     - The proposal set no acceptance rule for a trial.
     - moderate
     - Not made; a trial would have had to beat trial s of route-7 on seeds 1
       to 6 with no new edge at the south-east crossing and the clock report
       met.
     - none
   * - AA1
     - Lanes 1 to 3 lose the 71,165 µm² of cells that they keep in the centre
       slot. The east arms and the east gap, with about 245,300 µm² of rows
       outside the held strips, would then hold about 237,600 µm², about 95%.
     - serious
     - Not kept. Both variants that ran overflowed (runs/route-trials-8.rst).
     - ``runs/route-trials-8.rst``, trials A1 and C1
   * - AA2
     - The centre slot is the north-south crossing for 727 nets of final-10
       with no cell west of x = 795 µm. With it filled, the east gap's 239
       tracks are their only way short of a detour west.
     - serious
     - Not kept. Seed 1 gave 24 edges over with ``u_cap1`` in R0 and 45 with
       ``u_lane[2]`` also turned to R0.
     - ``runs/route-trials-8.rst``, trials A1 and C1
   * - AA3
     - 2,009 of lane 2's registers and the latest sink of final-10 (a lane 1
       history register) sit in the centre slot. Moved east they add about one
       buffer level, about 0.44 ns, against 37 ps of insertion margin.
     - serious
     - Not kept.
     - none
   * - AA4
     - The clock pin rule's 5% tolerance can fail either way once the 4,385
       registers of the centre slot are placed again.
     - moderate
     - Not kept.
     - none
   * - AA5
     - The broadcast registers and the lanes' input registers sit in the
       centre slot. From the west region both east arms are about 1,425 µm
       away, over the 1,350 µm of the plan.
     - moderate
     - Not kept.
     - none
   * - AA6
     - The floorplan check's slot table rejects any macro in the centre slot,
       and the plan's ring and region tables describe the old ring.
     - moderate
     - Not kept. The trials ran in a separate checkout and stopped at global
       route.
     - none
   * - AA7
     - The proposal set no acceptance rule.
     - moderate
     - A trial is kept only if it has no edge over on seeds 1 to 6, the clock
       report passes at ss and ``make check`` passes. Neither variant came
       near.
     - ``runs/route-trials-8.rst``
   * - AA8
     - A 50 µm scan band across the middle row would meet ``u_cap1`` part way
       and jump 683 µm round it.
     - minor
     - Not kept.
     - none
   * - AA9
     - The proposal quoted the middle column at x = 794.65 µm, off the site
       grid; the layout has 794.88 µm.
     - minor
     - Not kept.
     - none
   * - AB1
     - Only 26 of the 104 nets at the cut beside ``u_cap1``'s south-east
       corner belong to ``u_cap2``. Its address, select and write enable come
       from gates in the gap and still run up it, and its data get a second
       route of the same length through the south-west crossing, whose
       horizontal edge is already over.
     - serious
     - Not kept. Seeds 1 to 3 gave 38, 17 and 22 edges over, with edges
       still beside the corner.
     - ``runs/route-trials-8.rst``, trial E
   * - AB2
     - Lane 0's accumulate loop sits beside the peak unit in the north
       channel's middle. Following its macro west it fills the north channel's
       west arm to about 75%; staying put, its macro paths run 550 to
       1,000 µm.
     - moderate
     - Not kept. The north-west crossing ran over on seeds 2 and 3.
     - ``runs/route-trials-8.rst``, trial E
   * - AB3
     - Two gated trees change shape against 37 ps of insertion margin.
     - moderate
     - Not kept. The latest sinks at the tree stage were 3.27 to 3.29 ns,
       against 3.21 ns on final-10.
     - ``runs/route-trials-8.rst``, trial E
   * - AB4
     - The floorplan check's slot table, the floorplan script and the plan
       describe the old ring.
     - moderate
     - Not kept. The trial ran in a separate checkout and stopped at global
       route.
     - none
   * - AB5
     - Ten write-data bits into ``u_cap2`` run 1,461 to 1,618 µm from the
       intake's registers, over the 1,500 µm that the plan allowed, with or
       without the swap.
     - moderate
     - The plan now gives the measured reach of about 1,620 µm. These paths
       meet setup, since the worst setup slack of run final-10 is +0.233 ns.
     - ``runs/signoff-11.rst``
   * - AB6
     - The plan places the peak unit and the FLL in the north-east gap, at
       most 420 µm from the ``dm_*`` pins. On final-10 their registers spread
       over the centre slot and the north channel, up to about 1,000 µm from
       the nearest ``dm_*`` pin.
     - minor
     - The plan now says where they stand. The demodulator ports meet their
       budgets in sign-off.
     - ``runs/signoff-11.rst``
   * - AB7
     - The proposal set no acceptance rule.
     - moderate
     - The rule of row AA7, with no edge over at the north-west crossing or
       in the north channel's west arm and lane 0's macro paths within
       500 µm. The swap failed its first part.
     - ``runs/route-trials-8.rst``
   * - AC1
     - The RTL changes' trials ran on dies 16,000 to 21,000 µm² over the
       locked limit, since the floorplan follows the synthesized cell area,
       with gaps 3.2 to 3.7 µm wider and a taller south channel, so their
       counts cannot be credited to the RTL.
     - serious
     - The changes ran again on the release's outline (trial R): 0, 7, 9, 4,
       2 and 2 edges over seeds 1 to 6. Not kept.
     - ``runs/route-trials-9.rst``, trial R
   * - AC2
     - Neither middle-column variant was measured at the east crossings, and
       moving the column east narrows an east gap whose partial column
       already runs over.
     - serious
     - Not made.
     - none
   * - AC3
     - With the column moved east, the grid rule puts all four met4 stripes
       of the gap pairs across gcell boundaries; the release already has two.
     - moderate
     - Not made. The stripe rule is unchanged.
     - none
   * - AC4
     - Nothing holds the half selector of ``u_cap2``'s split read word beside
       its register, so the 32 wires may still cross.
     - moderate
     - Not kept.
     - none
   * - AC5
     - The bench cannot tell the copy register's select, which only keeps the
       copy beside ``u_cap2``, from a plain load.
     - moderate
     - Not kept.
     - none
   * - AC6
     - A partial column width in the proposal was 5.75 µm; it is 5.52 µm.
     - minor
     - None needed.
     - none
   * - AC7
     - Reset recovery and chain lengths of the new registers beside
       ``u_cap2`` were not measured.
     - minor
     - Not kept.
     - none
   * - AD1
     - Holding the die to the limit raises starting utilization to 45.3 to
       45.5% for the new netlists, which the floorplan check and the
       requirements' 45% do not allow.
     - serious
     - Not kept. The floorplan keeps the formula, and a netlist that grows
       the die past the limit cannot be released.
     - ``runs/route-trials-9.rst``
   * - AD2
     - The new netlists' trees end 50 to 110 ps later than the release's at
       the tree stage, and their skew reached 0.82 ns there, against
       37 ps of insertion spare.
     - serious
     - Not kept.
     - ``runs/route-trials-9.rst``, trial R
   * - AD3
     - A taller south channel takes a row from the north channel, whose east
       arm ran over on one seed of trial R.
     - moderate
     - G1 ran at four seeds with the release netlist (11, 6, 13, 6) and with
       the new one (8, 5, 11, 7). Not kept.
     - ``runs/route-trials-9.rst``, trials G1 and H1
   * - AD4
     - Both channels at 121.66 µm narrow the west gap to 97.52 µm.
     - moderate
     - Not run.
     - none
   * - AD5
     - The east met4 pair stands on gcell boundaries.
     - minor
     - Not changed.
     - none
   * - AD6
     - The die rule always picks the formula's rows less one for these
       netlists, so the second variant needs a forced row count.
     - minor
     - Not run.
     - none
   * - AE1
     - Of the 88 nets on the five gcell columns beside ``u_cap1``'s
       south-east corner, only four follow the moved pins: three root
       trunks and ``scan_in[5]``. The other clock nets there are branches
       and leaves whose sinks lie on both sides of y = 552 µm. 84 nets stay
       on 83 tracks, against the 15 that must leave.
     - serious
     - Not made.
     - ``runs/route-trials-11.rst``
   * - AE2
     - Five of the eight edges over capacity on final-10 hold no moved net,
       among them the east gap's partial column (10 nets on 9 tracks) and
       the north-east corner of ``u_cap1``.
     - moderate
     - Not made.
     - none
   * - AE3
     - The move shifts 21 pins of a released block by about 780 µm, and the
       integration notes place them and ``clk_core`` in the west gap.
     - moderate
     - Not made.
     - none
   * - AE4
     - The floorplan check held the test ports only to the south edge, not
       to ``clk_core``'s mouth.
     - minor
     - The check now holds them to ``clk_core``'s mouth.
     - ``make check``
   * - AF1
     - The centre slot is free, so the cuts at y = 552 and 966 µm already
       run open from ``u_cap1`` to ``u_lane[2]``, and the column east of
       the west gap carries 12 nets there. The move adds no track at the
       crossings. 70 of the 88 nets beside ``u_cap1``'s corner have every
       pin west of x 760 µm, and seven of the eight edges over lie where the
       move changes nothing.
     - serious
     - Not made.
     - ``runs/route-trials-11.rst``
   * - AF2
     - The same lever ran in ``runs/route-4.rst`` (the middle column 10 and
       20 µm east) within the spread of its seeds, and the proposal set no
       acceptance rule.
     - moderate
     - Not made.
     - none
   * - AF3
     - With the west gap's centre half a gcell east, the proposed pitch
       rule puts the west pair's stripes on gcell boundaries, where they
       take tracks from three columns (row U4).
     - moderate
     - Not made.
     - none
   * - AF4
     - The proposal gave the pitch as about 71.45 µm. The distance between
       the gap centres is 782.23 µm wherever the middle column stands, so
       the pitch stays 71.11 µm.
     - minor
     - Not made.
     - none
   * - AF5
     - The integration notes give the two south mouths as equally near the
       core clock's sinks within 2%. On final-10 the sinks centre at
       x 1,131 µm, 386 and 396 µm from the mouths, 2.7% apart.
     - minor
     - The notes now say 3%.
     - ``make check`` prints the centre
   * - AG1
     - With ``u_cap1`` 34.5 µm east, the crossing beside its south-east
       corner narrows by the same amount. Even if all 47 of the 211 nets
       there that reach ``u_cap2`` took the corridor, the other 164 (lane 4's
       taps and products, ``u_cap0``'s port-0 nets, the filter's window,
       clock nets) would cross in about 146 to 157 tracks, 104 to 112%.
     - serious
     - Not made.
     - ``runs/route-trials-11.rst``
   * - AG2
     - The west gap's met4 pair derives from the west column and would stand
       10.9 µm from the moved corner, in two of its five columns.
     - moderate
     - Not made.
     - none
   * - AG3
     - ``u_cap2``'s address, select, write enable and clock come from
       registers and gates that all three capture macros share, in the gap
       beside ``u_cap1``. Turned to R0, ``u_cap2`` would take them across the
       north-east corner and about 700 µm west, 1,070 to 1,210 µm of wire
       against the plan's 500 µm.
     - serious
     - Not made.
     - none
   * - AG4
     - The placement density script and the floorplan check's clock-pin
       test take the columns from the sorted macro positions, and a fourth
       column position would silently give them wrong gaps.
     - minor
     - Not made.
     - none
   * - AG5
     - The plan's figures for the SRAM clock pins, the gap beside
       ``u_cap1`` and the write words' wire would go stale.
     - minor
     - Not made.
     - none
   * - AH1
     - Of the 88 nets on the five columns beside ``u_cap1``'s south-east
       corner, 31 end at a capture, but only 19 to 22 would leave: the
       read-word bits east of x 390 µm still find the gap shorter, and the
       captures' address and control registers stand in the gap (x 704 to
       787 µm). Pulled west, their inputs from the filter and intake would
       cross instead. Estimates from a model of moved pins.
     - serious
     - Not kept. The corner beside ``u_cap1`` had no edge over on six seeds.
     - ``runs/route-trials-12.rst``
   * - AH2
     - The east gap shrinks to 85.10 µm and loses the two columns with room
       (8 and 8 nets), while its five columns beside ``u_lane[2]`` carry 82
       nets on about 83 tracks.
     - serious
     - Not kept. The east gap had 1 to 4 edges over on five seeds of six.
     - ``runs/route-trials-12.rst``
   * - AH3
     - The corridor and the gap strip under the moved west column take about
       40,000 µm² of rows, so placement utilization rises from 62.6% to about
       65.4%, which neither the floorplan check nor the density limit sees.
     - moderate
     - Not kept.
     - none
   * - AH4
     - The corridor's demand fits (about 75 to 80 nets on about 99 tracks,
       estimate), but no met4 pair stands in it only by arithmetic at
       27.6 µm, and another width could put one there.
     - moderate
     - Not kept.
     - none
   * - AH5
     - Not every port-1 pin lies at the opposite corner. ``addr1[2]`` to
       ``addr1[8]`` sit 67 to 97 µm from the channel-side corner, so
       ``u_cap0`` and ``u_cap1`` would put 14 tied pins at the south
       crossing.
     - minor
     - Not kept.
     - none
   * - AH6
     - The ``clk1`` pins are sinks of the sleep gate's tree too. The farthest
       capture clock pin would stand about 1,836 µm from the mux, against
       2,291 µm for the FLL's sinks on the same gate, so a capture is
       unlikely to set the latest sink.
     - none
     - Not kept. The trees ended at 3.154 to 3.406 ns at the tree stage.
     - ``runs/route-trials-12.rst``
   * - AH7
     - Port and SRAM paths keep their slack (read 4.75 ns, ``fe_*`` 1.75 ns
       and more, estimates at placement), but ``u_cap2``'s address lines
       would grow to about 650 to 800 µm against the plan's 500 µm.
     - minor
     - Not kept.
     - none
   * - AH8
     - Reset and scan keep their margins. The read registers stay beside
       their pins, and the chains are stitched again on the placement.
     - none
     - Not kept.
     - none
   * - AH9
     - The floorplan check would fail seven ways (west column not flush,
       three orientations, three port-0 corners turned away from the centre
       slot), and the plan's ring, gap, clock pin and power grid figures
       would go stale.
     - moderate
     - Not kept.
     - none
   * - AI1
     - A START word in flight when ``rst_apb_n`` comes is still taken once,
       also after a park, and starts a run with the THRESHOLD it was loaded
       with, while the new text said the next run uses 0.
     - moderate
     - The specification now states the exception: such a word starts one run
       with the CONFIG and THRESHOLD it was loaded with, while COMMAND reads
       no start pending. The RTL follows the
       release's transfer rule unchanged.
     - the bench's ``apb_reset`` run (START followed by
       ``rst_apb_n`` after 0 to 4 APB cycles and after the run shows busy;
       either no run, or one run with bin 7)
   * - AI2
     - A CONFIG write during a run does not apply to a START that was written
       before it and is still pending, which carries the value of its load, so
       "applies from the next run start" was false.
     - moderate
     - The specification says a write applies to every run whose START is
       written after it, and that a pending START carries the old value, or
       either value if another CONFIG word was in flight.
     - the bench's ``single`` run
   * - AI3
     - A new flop inserted into the nearest shift link could split a
       synchronizer's first and second stage, which the crossing check and the
       floorplan check refuse.
     - serious
     - The ECO inserts a new flop only in front of a flop that is no
       synchronizer's second stage, so no first stage feeds anything but its
       own second stage.
     - the ECO's crossings check, ``make check`` and ``check-scan`` on the
       ECO's layout
   * - AI4
     - Removing every start cell that drives no load would also remove taps,
       decaps, antenna diodes and fill.
     - serious
     - The dead-gate sweep starts only from the nets that the changed
       registers left, counts no antenna diode as a load, and removes only
       cells with an output (and the diodes of nets it removes). Every removed
       cell is listed.
     - the ECO's placement, antenna and frozen checks
   * - AI5
     - The ECO's sign-off configuration would keep the allowance for
       ``apb_pwdata[31:24]`` and ``apb_pstrb[3]`` as unread inputs, which
       would hide a cone that the ECO failed to connect, and held none of the
       release's tables.
     - moderate
     - The release's modes, ports, crossings, scan and power tables move to a
       common include of both configurations, and the ECO's allowance holds
       only ``apb_pwdata[15]``.
     - the ECO's structure check
   * - AI6
     - The project's own checks (scan shift, reset arcs, four-state, wake,
       transfers) point at the release's build by default and would not see
       the ECO.
     - moderate
     - ``make signoff`` runs every own check, the clock report, the hand-off
       reports and the Liberty comparison again on the ECO's folder and
       patched RTL.
     - ``make signoff``
   * - AI7
     - The bench already has the twelve runs that sign-off allows and takes
       about 30 of its 40 seconds.
     - moderate
     - The new cases go into existing runs, with one capture each from two
       new stored cases (``threshold``, m = 268 at T = 67 and 68, and
       ``noise``, m = 64 at T = 128). The twelve runs took 23.8 to 35 s in
       sign-off. No stored case reaches m of 1020, so the top of the range
       rests on equivalence.
     - the ECO's bench check
   * - AI8
     - The test list left out ``rst_sleep_n``, resets together and at minimum
       length, resets in each cycle of the START transfer, a CONFIG write that
       ends with an error, and writes with no strobe; the bench writes only
       with all four strobes.
     - moderate
     - The bench patch gives the register model the byte strobes, the CONFIG
       mask 0xFFFF_7FFF and ID version 2, and adds these cases to the reset
       runs.
     - the bench's ``resets`` run (``rst_sleep_n`` in mid-run, CONFIG read
       in the first cycle after ``rst_core_n`` and ``rst_sleep_n``),
       ``single`` (a write that ends with an error), ``apb_reset`` (no
       strobe) and ``reset_min`` (each reset during a CONFIG transfer).
       Resets together with THRESHOLD nonzero are not run.
   * - AI9
     - The text said that the core's copy of THRESHOLD follows the register,
       while the plan leaves the receiver's copy behind after a THRESHOLD-only
       write, a state that no port shows.
     - minor
     - The claim is gone. The specification says only that a run uses the T
       its START word carried.
     - none
   * - AI10
     - "LANES is at most 5" contradicted the parameter range (4 to 7), and
       with T = 0 ID still differs from release 1.1.
     - minor
     - The specification gives the bin range as the reason, and excepts ID.
     - none
   * - AI11
     - Found by the bench while covering AI1, in release 1.1's RTL: after
       ``rst_apb_n`` the core's status sender sends again only when the
       status changes, so ``STATUS`` can read not busy for a whole run that
       had started before the reset, while the specification says the core
       sends its snapshots again as soon as the link is up.
     - moderate
     - Left open in release 1.2, whose ECO carries only the threshold.
       Mended in release 1.3: the core keeps a flag of ``rst_apb_n`` and
       sends its status once after every APB reset (the release 1.3 ECO
       plan).
     - release 1.3's bench, runs ``resets``, ``apb_reset``, ``reset_min`` and
       ``stopped_partner``
   * - AJ1
     - A stale echo. The status link's APB end has sampled a link rise in
       its first synchronizer stage only, when the host stops ``clk_apb``;
       ``rst_core_n`` then runs for 3 sleep periods, and ``clk_apb`` starts
       again between the core's first and second edges after it. The core
       reads the stale low echo as the answer to its dropped link, raises
       it, opens on the old high and drops it again, and the link swings for
       up to 175 us. A word is then taken twice, and the next one is
       acknowledged without being taken. Shown in a simulation of one link
       at 75 and 25 MHz, with release 1.1's transfer modules and with the
       first plan's alike. The first plan's arming rule opened a second way
       into it, through a one-cycle link pulse.
     - moderate
     - Present since release 1.1, not mended in release 1.3, whose first
       plan's arming rule was dropped. Mended in release 1.4: a reset of the
       sender sets the receiver's link synchronizer through a flag of the
       sender's reset port on the receiver's clock, so a stale echo cannot
       answer the sender's new link (the release 1.4 plan).
     - release 1.4's bench and transfer-pair check
   * - AJ2
     - The core parks with a status word in flight: the demodulator takes
       the peak word at once while ``slp_req`` is high, the word with the run
       still busy is loaded, and the gate closes before the final word. The
       APB domain takes the busy word, and ``STATUS`` reads a run in progress
       through the whole sleep, against the specification's lag of a few
       cycles.
     - moderate
     - Present since release 1.1. The park cannot wait for a link whose far
       clock the host may stop, so the specification now says so under Sleep
       and wake.
     - none
   * - AJ3
     - A ``SLOPE`` word still on its way when ``rst_sleep_n`` is asserted is
       sent again after the reset, or lost with the table, by the cycle; the
       specification gave no outcome, and the plan's table said nothing is
       sent again.
     - minor
     - The specification allows both outcomes, and the table says so.
     - none
   * - AJ4
     - The bench plan covered only the status link, judged ``STATUS``
       directly after the reset instead of within the bound, and left out
       ``rst_core_n`` with ``clk_apb`` stopped and the core clock stopped at
       the port.
     - moderate
     - The plan's test list now has those cases, judged within the bounds.
     - release 1.3's bench, runs ``resets``, ``apb_reset``, ``reset_min`` and
       ``stopped_partner``
   * - AJ5
     - With ``ID`` at version 2 a driver cannot tell whether the status is
       sent again after an APB reset.
     - minor
     - ``ID`` reads version 3 in release 1.3.
     - the bench's first access, in every run
   * - AJ6
     - The bound counted from the core clock's restart fails if the clock
       stops again within it.
     - minor
     - The specification adds "as long as it keeps running".
     - none needed
   * - AK1
     - ``clk_core`` stopped at the port through ``rst_sleep_n``: the FLL
       never sees ``ready`` fall. Waiting for a reload answer that the reset
       cleared, it waits until ``rst_core_n``, takes no pilot, and the core
       cannot park; at rest, it leaves T_s at 0x80000 and invalid. Shown in
       simulation of release 1.2's RTL and of the revised plan alike.
     - moderate
     - The FLL keeps a flag of ``rst_sleep_n`` on its own clock and counts
       ``ready`` as low while it is, so it asks again or sends its trim again
       after every sleep reset. The specification gives the rule and a bound.
     - release 1.3's bench, run ``stopped_partner``
   * - AK2
     - The bench patch beside the revised plan still tested the first plan:
       its transfer cases expected a link restart that the revised RTL does
       not make, and its first access expected ``ID`` version 2.
     - moderate
     - The bench patch was rewritten for the revised plan.
     - ``make eco2-signoff`` (the transfer check and the bench)
   * - AK3
     - The planted fault named in the configuration had no patch, and the
       link-down term of ``fresh_q`` was redundant with the flag, so a fault
       that removed only that term would survive.
     - moderate
     - The term was dropped; the faults remove the flag from ``fresh_q`` and
       from the FLL's ``ready``.
     - the sign-off's fault runs of ``signoff/barrow_acq_eco2.toml``
   * - AK4
     - The ECO stage stitched each new flop into a chain on its own, so a
       new synchronizer's first stage could drive another flop's scan input.
     - moderate
     - A new synchronizer's stages share a leaf and stand together in the
       chain, and the stage fails if any first stage drives more than its
       second stage.
     - the stage's own check, on eco-1 rebuilt and on eco-2
   * - AK5
     - The specification said the sender drops its link whenever it sees
       ``arm`` or the echo low; it does so only while the link is open.
     - minor
     - Corrected under Clock-domain transfers.
     - none needed
   * - AK6
     - The constraints' reasons for the bounds on ``rst_apb_n`` and
       ``rst_sleep_n`` say which synchronizers they reach, which the flags
       make false.
     - minor
     - The reasons now name the flags and why an APB period still bounds
       them.
     - sign-off timing of the flags' clears
   * - AK7
     - Found by the bench while covering AI11, in release 1.1's RTL: a write
       in the first ``clk_apb`` cycle after ``rst_apb_n`` rises reaches an
       APB domain still held by its reset synchronizer, has no effect, and is
       answered without ``apb_pslverr``. The specification says that no port
       accepts a transfer while the logic behind it is in reset, and gives no
       answer for that cycle.
     - moderate
     - Left open in release 1.3. Mended in release 1.4: ``ready_q`` resets to
       0, so an access during the reset waits and is answered from the third
       edge after ``rst_apb_n`` rises.
     - release 1.4's bench, run ``apb_reset``
   * - AL1
     - ``run`` high and ``clk_core`` stopped within two core edges after
       ``rst_core_n`` ends, then ``slp_req`` rises: ``slp_ack`` rises on the
       gate that the reset closed, and when the clock runs again the
       controller's stale run sample opens the gate, so the core runs with
       ``slp_ack`` high. Shown in simulation of the first release 1.4 plan,
       which took ``parked`` only from a sample a sleep cycle after ``run``
       fell.
     - moderate
     - ``parked`` is a register, high only while the gate is closed and the
       run synchronizer, which resets to 1, has sampled ``run`` low. The
       sleep unit's timed rule was dropped, and its temperature step no
       longer looks at ``parked``.
     - release 1.4's bench
   * - AL2
     - A changed ``CONFIG`` and a ``START`` written while the core is parked
       and ``clk_core`` is stopped at the port: the ``CONFIG`` word needs a
       whole handshake after the clock runs, so the first sample came at
       core edge 26 after the wake. Shown in simulation.
     - moderate
     - Left open in release 1.4. Mended in release 1.5: ``START`` words go
       alone on a two-phase command link with the run fields, and ``KI`` and
       ``KP`` on a loop link of their own, so a ``START`` needs one word
       after the wake.
     - the wake check, stopped-clock variants
   * - AL3
     - A host that writes ``CONFIG`` faster than one link round trip holds a
       pending ``START`` back for as long as it writes (40 us in
       simulation), and a ``CONFIG`` written after a ``START`` may reach the
       core first.
     - minor
     - At most one ``CONFIG`` word goes ahead of a pending ``START``. The
       specification states the order.
     - release 1.4's bench
   * - AL4
     - The first plan came without a bench patch, so the release 1.3 bench
       failed on ``ID`` and the changed reset rules, and the transfer-pair
       check left the new sender flag unconnected.
     - moderate
     - The release 1.4 bench patch and transfer-pair check were written from
       the specification. The specification gives the test-mode lag of
       ``STATUS[3:2]``.
     - release 1.4's bench and transfer-pair check
   * - AL5
     - The constraints' reasons for the reset bounds say that the flags only
       mark words for sending, and the shift mode's cites a same-cycle path
       from a reset to ``apb_pslverr`` that the second synchronizers remove.
     - minor
     - The reasons were rewritten. The bounds stay, since every reset lasts
       three sleep periods.
     - sign-off timing of the resets
   * - AM1
     - A ``START`` written while the command sender waits for the
       acknowledge of an earlier word to fall, with ``clk_apb`` stopped
       before that word's acknowledge and ``clk_core`` stopped in the park:
       the return to zero needs the core clock, and the first sample came
       17 to 18 core cycles after the wake. Shown in simulation.
     - serious
     - The command link is two-phase, so a word needs no return to zero.
     - the wake check, variant with an open handshake
   * - AM2
     - ``rst_apb_n`` or ``rst_core_n`` during a park with ``clk_core``
       stopped: the command link reopens only with core edges, and the
       first sample came at edge 28. Shown in simulation.
     - serious
     - ``rst_apb_n`` leaves the two-phase link's request level and its core
       end alone, and ``rst_core_n`` clears both ends, so no link has to be
       rebuilt. The clock controller keeps its copies of ``run`` and
       ``ready`` through ``rst_core_n``, so the gate opens at the first edge
       after the core reset.
     - the wake check, variants with a reset in the park
   * - AM3
     - A ``START`` whose access ends less than a ``clk_apb`` period before
       the sleep edge that wakes the block reaches the core late (edge 8).
     - minor
     - The specification states the margin under Sleep and wake.
     - the wake check writes ``START`` well before the wake
   * - AM4
     - The specification said that the links into and out of the sleep unit
       need no partner flag, while the slope and trim senders and the
       snapshot and reload receivers take one.
     - minor
     - Only the sleep unit's own ends go without a flag; the text says so.
     - reading
   * - AM5
     - The arm flag clears a synchronizer inside a running sender, so
       ``lost``, ``load`` and ``done`` can change within a cycle. Each split
       decision matches an order the specification allows.
     - minor
     - Kept. The release 1.5 plan gives the reason.
     - reasoning only
   * - AM6
     - The transfer-pair check left the sender's new flag unconnected and
       could not see a word taken twice.
     - moderate
     - The release 1.5 bench patch connects the flag and adds a rule on
       words taken twice.
     - release 1.5's transfer-pair check
   * - AM7
     - Wording: the run fields after ``rst_core_n``, the order of loop and
       ``START`` words, ``KI`` and ``KP`` in a park with ``clk_core``
       stopped.
     - minor
     - The specification was rewritten in those places.
     - reading
   * - AM8
     - The integration notes, the README and the constraints' reasons for
       the reset bounds still described release 1.4.
     - minor
     - Rewritten for release 1.5.
     - reading
   * - AN1
     - The first two-phase plan reset the clock controller's ready copy with
       a flag of ``rst_sleep_n`` but kept the run copy on the core reset, so
       a core reset in a park opened the gate and could run a pending
       ``START`` while asleep. Shown in simulation.
     - serious
     - Both copies follow the flag of ``rst_sleep_n`` only.
     - the wake check, variant with ``rst_core_n`` in the park; release
       1.5's bench
   * - AN2
     - In the first two-phase plan ``rst_apb_n`` cleared the core end of the
       command link, so it could cut the ``start`` pulse within a core
       cycle, and ten sequencer flops could disagree at the edge (a forced
       split hung the sequencer).
     - serious
     - ``rst_apb_n`` no longer reaches the core end. Only ``rst_core_n``,
       which resets the whole core, clears it.
     - the pair check of the two-phase link; the fault ``request_cleared``
   * - AN3
     - In the same plan a late clear of the core end after ``rst_apb_n``
       let the core take the last ``START`` word again (a run nobody
       wrote). Shown in simulation with skew.
     - moderate
     - As AN2: the sender keeps its request level through its own reset.
     - the pair check; the fault ``request_cleared``
   * - AN4
     - Step 6 of Sleep and wake needs a ``clk_apb`` edge after the access
       and a ``rst_core_n`` ended three ``clk_apb`` periods before the wake.
     - minor
     - The specification states both.
     - reading
   * - AN5
     - A ``START`` whose run the core took and finished while ``clk_apb``
       was stopped runs a second time when ``rst_core_n`` comes before the
       acknowledge reaches the APB domain.
     - minor
     - Kept, as the specification allows for a pending ``START``. The
       specification and the integration notes say so.
     - reading
   * - AN6
     - The Resets section still described the four-phase command link.
     - minor
     - Rewritten.
     - reading
   * - AN7
     - No pair check or planted fault covered the two-phase link's resets.
     - moderate
     - ``tests/xfer/toggle_tb.sv`` (``make check-toggle``) and the faults
       ``request_kept`` and ``request_cleared``.
     - the pair check of the two-phase link
   * - AO1
     - The run copy of the clock controller, reset to 1 by the flag of
       ``rst_sleep_n``, let ``parked`` fall through every sleep reset while
       the gate was closed. A rebuilding sleep unit that saw the dip raised
       ``run`` in a park, and a pending ``START`` ran with ``slp_ack`` high.
       Shown in simulation.
     - serious
     - The run copy resets to 0, as the sleep unit's ``run`` does, so
       ``parked`` follows the gate through a sleep reset.
     - the reviewer's simulation only; the project's benches do not reach
       it
   * - AO2
     - ``rst_core_n`` overlapping a short ``rst_sleep_n`` in a park can
       wake the core while ``slp_req`` is high. This holds in releases 1.1
       to 1.5 alike. Shown in simulation.
     - moderate
     - Left open in release 1.5. Mended in release 1.6: the clock
       controller shows its gate, which the core's reset clears, and a run
       echo, and the rebuilding sleep unit keeps ``run`` low while
       ``slp_req`` is high (rows AP1 to AP9).
     - release 1.6's bench, run ``reset_min``; the faults
       ``rebuild_awake`` and ``rebuild_wakes``
   * - AO3
     - After ``rst_core_n`` the command sender launched at the fifth
       ``clk_apb`` edge, so step 6's margin of three periods was short.
     - minor
     - The sender's own reset no longer clears its acknowledge
       synchronizer, so no wait for a refill remains. The specification
       gives five periods, which the two-stage launch of AO4 needs.
     - the wake check, variant with ``rst_core_n`` in the park
   * - AO4
     - A ``rst_apb_n`` whose clear reaches the command sender's flops
       within an edge's window could launch a second word, withdraw a
       waiting one or mix the fields of a word, since the request level and
       the launch register keep their values through that reset. Shown in
       simulation with forced reset skew.
     - moderate
     - ``load`` is the product of an idle flag and the pending ``START``,
       both cleared by the reset, and the launch register takes the word one
       edge before the request changes, so a reset can only take a word
       away.
     - the pair check of the two-phase link; reasoning for the skew, which
       the zero-delay benches cannot reach
   * - AP1
     - In the first release 1.6 change the run echo was the copy one edge
       late. A copy left high by ``rst_core_n`` and ``clk_core`` stopping
       just after it opens the gate one edge before the echo falls, so a
       gate wire that is late by more than a core period against the
       echo's gives a sample of a closed gate with a low echo while the gate
       is open. Shown in simulation with a forced wire delay of 14 ns and
       more.
     - moderate
     - The run echo is the copy two edges late, so it falls two edges after
       the gate opens at the earliest, more than the wire bound of one core
       period.
     - reasoning, which the zero-delay benches cannot reach
   * - AP2
     - The same change took a gate that ``rst_core_n`` closed for a park:
       ``slp_ack`` rose during the reset with the run cut off, against the
       request that the sleep unit acts on no level forced by that reset.
       Shown in simulation.
     - moderate
     - The sleep unit sees a twin of the gate that the core's reset clears,
       so a park waits for the end of that reset, as in release 1.5.
     - release 1.6's bench; the fault ``shown_in_reset``
   * - AP3
     - The change came without its bench patch, so every planted fault was
       caught by the ``ID`` check alone, and the rebuild's waking step of
       that change differed from taking the awake state only for a
       ``rst_core_n`` shorter than its minimum.
     - moderate
     - The bench patch reads version 6 and adds the cases of
       ``sleep_resets`` to the run ``reset_min``; each planted fault fails
       it with those cases' own messages.
     - release 1.6's bench
   * - AP4
     - The Resets table did not list the run echo under ``rst_sleep_n``.
     - minor
     - Listed, with the gate as the sleep unit sees it under ``rst_core_n``.
     - reading
   * - AP5
     - The RTL comments said that the core's reset forced neither level,
       while it sets the gate.
     - minor
     - Rewritten for the shown gate.
     - reading
   * - AP6
     - The specification called the new level "the echo", as it calls the
       four-phase links' echo, and its rule against stale levels held only
       within AP1's bound.
     - minor
     - It is the run echo, and the specification states the bound.
     - reading
   * - AP7
     - The plan's crossing table, the integration notes and the scan fault
       of the sign-off file still named the parked level or release 1.5's
       design file.
     - minor
     - Updated.
     - reading
   * - AP8
     - At power-up with ``slp_req`` high and ``clk_core`` stopped, the first
       change raised ``slp_ack`` at the fifth sleep edge with the core never
       clocked; release 1.5 waited for the clock.
     - remark
     - With the shown gate cleared by the core's reset the park waits for
       the controller to leave its reset, as in release 1.5.
     - reasoning
   * - AP9
     - A rebuild that found the gate open while ``slp_req`` was high raised
       ``run``; a ``rst_core_n`` that then closed the gate was followed by a
       wake that took a pending ``START`` with ``slp_req`` high. Shown in
       simulation of the first change.
     - moderate
     - While ``slp_req`` is high the rebuilding unit keeps ``run`` low and
       waits for the park.
     - release 1.6's bench, run ``reset_min``; the fault
       ``rebuild_wakes``
