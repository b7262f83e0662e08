Design review
=============

The plan was reviewed twice against the requirements, by reading and
arithmetic only. Each row gives the failing case that was shown, its
severity, what the plan does now, and the test or run that covers it. Rows
R1 to R13 come from the first review and S1 to S6 from the second.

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
