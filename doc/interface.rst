Barrow-ACQ interface specification
==================================

Barrow-ACQ searches a 12.8 ms capture of the NB-IoT downlink for the NPSS over
1,200 timing cells and ``LANES`` frequency bins, accumulates the result over a
run of 1 to 32 captures, and hands the best cell to the demodulator. It also
closes a frequency-locked loop (FLL) on the demodulator's pilot cross-products
and keeps the 20-bit oscillator trim, which the sleep unit corrects for
temperature while the core clock is stopped.

This document gives everything that is seen at the ports and the registers,
to the bit. The reference model implements the arithmetic sections exactly,
and the testbench checks against it.

This is the specification of release 1.6, which reads ``ID`` version 6.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - 75 MHz core clock, may stop at any time
   * - ``clk_apb``
     - in
     - 1
     - 
     - north
     - 25 MHz APB clock, stopped by the host at will
   * - ``clk_sleep``
     - in
     - 1
     - 
     - east
     - 32.768 kHz sleep clock, never stopped
   * - ``clk_scan``
     - in
     - 1
     - 
     - south
     - 25 MHz scan clock, test only
   * - ``rst_core_n``, ``rst_apb_n``, ``rst_sleep_n``
     - in
     - 1 each
     - async
     - south, north, east
     - domain resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - ``clk_scan``
     - south
     - test clock and reset bypass, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_scan``
     - south
     - scan chains
   * - ``fe_i``, ``fe_q``
     - in
     - 12 each
     - ``clk_core``
     - west
     - front-end samples, two's complement, 1.92 Msps nominal
   * - ``fe_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - sample strobe, may be high in every cycle
   * - ``fe_gain``
     - out
     - 6
     - ``clk_core``
     - west
     - AGC gain code for the front end
   * - ``dm_peak_valid``, ``dm_peak_ready``
     - out, in
     - 1 each
     - ``clk_core``
     - north
     - peak result handshake
   * - ``dm_peak_data``
     - out
     - 32
     - ``clk_core``
     - north
     - peak result word
   * - ``dm_pilot_valid``, ``dm_pilot_ready``
     - in, out
     - 1 each
     - ``clk_core``
     - north
     - pilot handshake
   * - ``dm_pilot_data``
     - in
     - 32
     - ``clk_core``
     - north
     - pilot cross-product, real part in [15:0], imaginary part in [31:16]
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - north
     - APB4 byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - north
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``clk_apb``
     - north
     - APB4 write data, byte strobes, protection
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``clk_apb``
     - north
     - APB4 response
   * - ``slp_temp``
     - in
     - 10
     - ``clk_sleep``
     - east
     - temperature code
   * - ``slp_req``
     - in
     - 1
     - ``clk_sleep``
     - east
     - sleep request
   * - ``slp_trim``
     - out
     - 20
     - ``clk_sleep``
     - east
     - oscillator trim
   * - ``slp_ack``
     - out
     - 1
     - ``clk_sleep``
     - east
     - sleep acknowledge

Handshakes on ``dm_`` ports follow the usual valid and ready rule. A word is
transferred in a cycle where both are high, and ``dm_peak_data`` holds while
``dm_peak_valid`` is high and ``dm_peak_ready`` is low.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
10 fF, in every mode. Clock and reset ports take the same driver. Input and
output delays are the specification's port budgets, counted from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``fe_*``
     - ``clk_core``
     - 0, 8.7 ns
     - 0, 8.7 ns
   * - ``dm_*``
     - ``clk_core``
     - 0, 6.0 ns
     - 0, 6.0 ns
   * - ``apb_*``
     - ``clk_apb``
     - 0, 20 ns
     - 0, 20 ns
   * - ``slp_*``
     - ``clk_sleep``
     - 0, 50% of the period
     - 0, 50% of the period
   * - ``scan_*``, ``test_mode``
     - ``clk_scan``
     - 0, 20 ns
     - 0, 20 ns
   * - ``rst_*`` in shift mode
     - ``clk_scan``
     - 0, 20 ns
     - 

Parameters
----------

``LANES`` is the number of frequency bins, 4 to 7. Bin ``b`` (0 to
``LANES`` - 1) is centred at f_b = -30 + 60·b/(``LANES`` - 1) kHz. The ``ID``
register reports it.

Sample path
-----------

Decimation
~~~~~~~~~~

A run starts when the core takes a ``START`` command. From then on the intake
counts the samples that arrive with ``fe_valid`` high, from t = 0, which is
the sample on the port in the cycle that the run starts. A user that needs a
known first sample holds ``fe_valid`` low until ``STATUS`` shows the run busy. Decimated
sample j is the floor of the sum of samples 8j to 8j+7 divided by 128:

.. code-block:: text

   I[j] = (fe_i[8j] + ... + fe_i[8j+7]) >>> 7
   Q[j] = (fe_q[8j] + ... + fe_q[8j+7]) >>> 7

``>>>`` is an arithmetic shift, so the result is 8-bit signed and never
saturates.

Captures
~~~~~~~~

The run takes N = ``CONFIG.CAPTURES`` + 1 captures, one every 4,800 decimated
samples (two 10 ms frames), so that the NPSS stands at the same timing cell in
every capture. Capture k holds decimated samples 4800·k to 4800·k + 3071 as
capture samples s = 0 to 3071. Samples outside these windows are counted and
not stored. The intake never stops counting during a run, so a pass (about
5,200 core cycles) always ends before the next capture starts, even when
``fe_valid`` is high in every cycle.

Two capture samples share a word. Word w (0 to 1535) is
``{Q[2w+1], I[2w+1], Q[2w], I[2w]}`` from bit 31 down to bit 0, and is
stored in capture macro w mod 3 at address w div 3.

Gain control
~~~~~~~~~~~~

``fe_gain`` is 40 after ``rst_core_n``, takes ``CONFIG.GAIN`` at the edge that
registers sample t = 0 of a run and keeps its value between runs. During capture k the
intake keeps the largest of ``|I[j]|`` and ``|Q[j]|`` over the capture (``|-128|`` is
128). After the capture's last sample, and with ``CONFIG.AGC`` set, the gain
steps down by one if that peak is 96 or more and the gain is above 0, or up by
one if the peak is below 32 and the gain is below 63. This also happens after
the last capture of a run. ``fe_gain`` therefore never changes during a
capture.

Matched filter
~~~~~~~~~~~~~~

The NPSS symbol at 240 ksps, without its cyclic prefix, is

.. code-block:: text

   r[t] = sum over k = 0..10 of exp(-j·π·5·k·(k+1)/11) · exp(j·2π·(k - 5.5)·t/16),   t = 0..15

Two references are taken from it, turned by -15 kHz and +15 kHz:

.. code-block:: text

   r-[t] = r[t] · exp(-j·2π·15·t/240)        r+[t] = r[t] · exp(+j·2π·15·t/240)

Both are scaled by 7/p, where p is the largest real or imaginary part of
either, and rounded by round(v) = floor(v + 0.5) to 4-bit signed parts
R-[t] and R+[t] in -7 to 7. The model prints the tables, and the RTL package
holds the same numbers.

For hypothesis n (0 to 2,570) of a pass and each reference, segment s (0 to
3) sums four products with the conjugate reference:

.. code-block:: text

   S[s](n) = sum over t = 4s..4s+3 of x[n+t] · conj(R[t])
   re = xI·RI + xQ·RQ        im = xQ·RI - xI·RQ

where x[i] = I[i] + j·Q[i] of the capture. The filter passes
B[s] = S[s] >>> 4 on each part (10-bit signed) to the lanes. Lane b uses
the minus set if f_b < 0 and the plus set otherwise.

The two references keep the outermost bins apart. With a single reference the
step between 4-sample segments is π at both +30 and -30 kHz, so those lanes
would compute the same filter output.

Bin lanes
~~~~~~~~~

Lane b removes the residual offset d_b = f_b + 15 kHz (minus set) or
f_b - 15 kHz (plus set) between segments:

.. code-block:: text

   W[b][s] = round(64·cos(-2π·d_b·s/60)) + j·round(64·sin(-2π·d_b·s/60))     (d_b in kHz)
   A(n)    = sum over s of B[s](n) · W[b][s]
   M(n)    = clamp((A >>> (6 + CONFIG.SHIFT)), -31, 31)                      (each part)

With H[i] = M(m - i) for the newest hypothesis m, the lane forms, for
m = 171 to 2,570 and hypothesis h = m - 171, ten products

.. code-block:: text

   P(a, c) = H[a] · conj(H[c]):   re = Ar·Cr + Ai·Ci,   im = Ai·Cr - Ar·Ci

over the pairs (a, c) = (154, 171), (137, 154), (120, 137), (102, 120),
(85, 102), (68, 85), (51, 68), (34, 51), (17, 34) and (0, 17), which are the
NPSS symbols at 0, 17, 34, 51, 69, 86, 103, 120, 137, 154 and 171 samples.
The fourth pair spans 18 samples and is turned back by one sample of the
bin's offset:

.. code-block:: text

   R[b] = round(64·cos(-2π·f_b/240)) + j·round(64·sin(-2π·f_b/240))
   Q    = ((Pr·Rr - Pi·Ri) >>> 6) + j·((Pr·Ri + Pi·Rr) >>> 6)

The sum takes the products with the signs of the cover code's neighbours,
+1, +1, +1, -1, +1, -1, +1, +1, -1, -1 in the order above (Q in the fourth
place):

.. code-block:: text

   Z(h)   = sum of sign_i · P_i
   mag(h) = max(|Zr|, |Zi|) + (min(|Zr|, |Zi|) >> 1)

Timing cell c (0 to 1,199) takes v_c = max(mag(2c), mag(2c+1)) >> 6, which
can never exceed 450.

Accumulation
~~~~~~~~~~~~

Every lane keeps the metrics of its bin in its own macro. Word a (0 to 399)
holds cells 3a, 3a+1 and 3a+2 in bits [9:0], [19:10] and [29:20], and bits
[31:30] are written as 0. All lanes share one exponent E, which is 0 at the
start of a run. The first capture's pass writes m_c = v_c without reading.
Each later pass writes

.. code-block:: text

   m_c = (H ? m_c_old >> 1 : m_c_old) + (v_c >> E)

If any metric of any lane written in a pass exceeds 511, E increases by one
and H is 1 for the next pass, otherwise H is 0. A metric never exceeds 1023,
since without halving every stored metric is at most 511 and v_c >> E is at
most 450, and with halving the stored part is at most 511. Weak cells
therefore keep their full value until the strongest cell has grown past 511.

Peak
~~~~

During the last pass of a run the peak unit keeps the largest metric over all
cells and lanes. Ties go to the lower timing cell, then the lower bin. It
also sums every metric of that pass into ``METRIC_SUM``. The result word is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - metric m of the best cell
   * - [20:10]
     - timing cell c
   * - [23:21]
     - bin b
   * - [28:24]
     - exponent E used by the last pass
   * - [31:29]
     - run tag, the number of earlier completed runs modulo 8

The bin field can also say that no cell was found (see
`Detection threshold`_).

It is offered on ``dm_peak_data`` with ``dm_peak_valid`` until the demodulator
takes it. ``PEAK`` and ``METRIC_SUM`` take the word and the sum when the word
is offered. The run ends, and the tag
increases, when the word is taken. ``FIGURE capture_cycles`` counts core
cycles from the last front-end sample of the final capture to
``dm_peak_valid``, at most 5,999.

Detection threshold
~~~~~~~~~~~~~~~~~~~

A run uses the ``THRESHOLD`` value T (``CONFIG[31:24]``)
that its ``START`` word carried (see `Where requests meet`_). At the end of
the run, if the best metric m is below 4 x T, the result word's bin field
[23:21] is 7, which means that no cell was found. At m = 4 x T exactly, and
above, the word is as described under `Peak`_. Every other field is unchanged
in both cases, so the host still sees the weak metric m, its timing cell c,
the exponent E and the run tag, and ``METRIC_SUM`` is the same. The word is
offered on ``dm_peak_data``, taken, and copied into ``PEAK`` as any other,
and the run ends, and the tag increases, when it is taken.

.. code-block:: text

   bin field = (m < 4 x T) ? 7 : b           (m: bits [9:0], 0 to 1023; 4 x T: 0 to 1020)

With T = 0 no metric is below the bound. Bin 7 is never a frequency bin, since
bins run from 0 to ``LANES`` - 1.

Frequency-locked loop
---------------------

A pilot is accepted in a cycle where ``dm_pilot_valid`` and
``dm_pilot_ready`` are both high. With re and im the signed halves of
``dm_pilot_data``, the FLL computes

.. code-block:: text

   e    = (re · im) >>> 15                               (17-bit signed)
   T    = clamp(T + (e >>> KI) + ((e - e_prev) >>> KP), 0, 2^20 - 1)
   e_prev = e

KI and KP are ``CONFIG.KI`` and ``CONFIG.KP`` as last received by the core.
T resets to 0x80000 and e_prev to 0. A reload replaces T alone, and e_prev
keeps its value. The FLL takes at most one pilot every four core cycles.
``dm_pilot_ready`` is low while the FLL waits for the sleep unit's reload
word, while the core prepares to park, and while the core domain is in
reset.

The oscillator trim ``slp_trim`` is the sleep unit's copy of T. The FLL sends
T to the sleep unit whenever it differs from the value last sent and the link
is free, so intermediate values may be skipped, and the final value always
arrives. While the core is awake, ``slp_trim`` shows a value that T held
within the last 30 ``clk_sleep`` periods, in order.

Sleep unit and temperature correction
-------------------------------------

The sleep unit holds the trim T_s, a valid flag, the temperature reference
t_ref and a table of 16 signed 12-bit slopes, which reset to 0. ``slp_trim``
is T_s. T_s resets to 0x80000 and is invalid until a trim arrives from the FLL.

The unit steps at each sleep edge that samples ``slp_req`` high after it has
raised ``slp_ack``, until it samples ``slp_req`` low. A core reset meanwhile
does not stop the steps. A step moves t_ref by one code toward ``slp_temp``
as registered in the previous cycle:

.. code-block:: text

   up   (t_ref < temp):  T_s = clamp(T_s + slope[t_ref >> 6], 0, 2^20 - 1);        t_ref = t_ref + 1
   down (t_ref > temp):  T_s = clamp(T_s - slope[(t_ref - 1) >> 6], 0, 2^20 - 1);  t_ref = t_ref - 1

A step between codes t and t+1 uses the segment that holds t in both
directions, so away from the clamp a step down undoes the same step up
exactly, and the correction depends only on the final code.

Sleep and wake
--------------

#. ``slp_req`` rises. The sleep unit drops ``run``.
#. The core finishes any run in progress, including the hand-off of its peak
   word, stops taking pilots, and sends its final trim.
#. The clock controller closes the core clock gate. It shows the sleep
   unit two levels: the gate, shown closed only while the controller is out
   of ``rst_core_n``, and the run echo, its copy of ``run`` two core edges
   late. The core is parked when the sleep unit sees the gate closed and the
   run echo low. The controller's copies of ``run`` and ``ready`` and the
   run echo are cleared to 0 only by ``rst_sleep_n``, as the sleep unit's
   own levels are, and go on sampling through ``rst_core_n``. After a core
   reset the gate therefore follows the levels last sampled, and through a
   sleep reset the gate holds.
#. The sleep unit loads t_ref from ``slp_temp`` as registered in the previous
   cycle, raises ``slp_ack`` and starts the temperature steps.
#. ``slp_req`` falls. The sleep unit stops stepping and raises ``run``.
#. The clock controller opens the gate. Edge 1 is the first core clock edge
   after ``run`` rises, at which ``run`` enters the controller's
   synchronizer. The synchronizer's output is high after edge 2, the gate
   enable after edge 3, and edge 4 is the first gated edge. A ``START`` that
   waited through the park is taken at edge 4, the run starts at edge 5, and
   its first sample (t = 0) is the port's value at edge 6, 5 core cycles
   after edge 1. The target allows 6. This holds for every ``START`` whose
   access ended at least two ``clk_apb`` periods before the ``clk_sleep``
   edge that samples ``slp_req`` low, with two ``clk_apb`` edges after the
   access and any ``rst_core_n`` ended at least five ``clk_apb`` periods
   before that edge. It holds also behind a ``CONFIG`` write and also while
   ``clk_core`` is stopped at the port. The ``START`` word
   carries every field that applies at the run start, so it is the only
   word that the run waits for. The command link needs no core edge before
   the word can be taken (see `Clock-domain transfers`_), and its receiver
   runs on the core clock ahead of the gate, so its request synchronizer
   fills at edges 1 and 2 as the controller's does. ``rst_apb_n`` during the
   park leaves the command link's request level and its receiver as they
   are. After ``rst_core_n`` during the park with ``clk_core`` stopped, the
   receiver's reset is released at edges 1 and 2 first, the ``START`` is
   taken at edge 5, and the first sample is at edge 7, 6 cycles after
   edge 1.
#. The run echo rises, and the sleep unit drops ``slp_ack``.
#. The FLL asks the sleep unit for its trim. It loads T_s if the sleep unit
   marks it valid and otherwise sends its own T. It takes no pilot and sends
   no trim until the answer has arrived.

A status word that is still on its way to the APB domain when the core
parks is finished only after the wake, because the core clock is stopped.
Until then ``STATUS``, ``PEAK`` and ``METRIC_SUM`` show the last word that
the APB domain took, which may still read the run as busy.

A ``START`` that arrives while the core is parked stays pending until the core
wakes. ``KI`` and ``KP`` words are taken while it is parked, as long as
``clk_core`` runs at the port. A ``slp_req`` that rises
and falls again while the core is still preparing to park completes a whole
park and wake cycle.

Registers
---------

Accesses are 32 bits wide at word addresses. The APB slave has no wait
states, with two exceptions. An access whose setup phase falls while the APB
domain is in reset (``rst_apb_n`` low, and up to the second ``clk_apb`` edge
after it rises) waits with ``apb_pready`` low. It is decided at the third
edge as any other access and ends at the fourth at the earliest. A second ``SLOPE`` write is held until the sleep
unit has taken the first, which enters the table at its next sleep edge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4241_06LL
     - [7:0] ``LANES``, [15:8] version 6, [31:16] 0x4241
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0024_5081
     - [4:0] ``CAPTURES`` (N - 1, reset 1), [7:5] ``SHIFT`` (reset 4),
       [8] ``AGC`` (reset 0), [14:9] ``GAIN`` (reset 40),
       [19:16] ``KI`` (reset 4), [23:20] ``KP`` (reset 2),
       [31:24] ``THRESHOLD`` (reset 0); other bits
       read 0
   * - 0x008
     - ``COMMAND``
     - W, R
     - 0
     - write [0] ``START``; read [0] start pending
   * - 0x00C
     - ``STATUS``
     - RO
     - 0, with [3:2] set while a partner is in reset
     - [0] start pending, [1] run busy, [2] core in reset, [3] sleep in
       reset, [6:4] run tag, [11:7] capture k of the run, held after it
       ends (0 after ``rst_core_n``), [12] trim valid. [0] falls when the
       core's acknowledge of the ``START`` word arrives and [1] follows
       within the snapshot lag, so both may read 0 in between. The tag [6:4] changes when a run ends.
   * - 0x010
     - ``PEAK``
     - RO
     - 0
     - last peak word
   * - 0x014
     - ``METRIC_SUM``
     - RO
     - 0
     - [23:0] sum of the last run's final metrics
   * - 0x018
     - ``TRIM``
     - RO
     - 0x0008_0000
     - [19:0] T_s, [20] valid
   * - 0x01C
     - ``TEMP``
     - RO
     - 0
     - [9:0] ``slp_temp`` as last sampled by the sleep unit
   * - 0x020
     - ``SLOPE``
     - W
     - 
     - [11:0] slope, [19:16] table index

``CONFIG`` honours the byte strobes: ``apb_pstrb[0]`` writes ``CAPTURES``
and ``SHIFT``, ``apb_pstrb[1]`` ``AGC`` and ``GAIN``, ``apb_pstrb[2]`` ``KI``
and ``KP``, and ``apb_pstrb[3]`` ``THRESHOLD``. A field
whose strobe is low keeps its value. Every other write takes the whole word.
The ``STATUS``, ``PEAK``, ``METRIC_SUM``, ``TRIM`` and ``TEMP`` values are
snapshots that the core and the sleep unit send to the APB domain whenever
they change, and after a reset as `Resets`_ gives. While both clocks run,
they lag the source by at most 24 ``clk_apb`` periods plus 16 periods of the
source's clock.

An access ends with ``apb_pslverr`` high, and has no effect, in these cases:

* an address that is not in the table, or with ``apb_paddr[1:0]`` not 0;
* an instruction access (``apb_pprot[2]`` = 1);
* a write with ``apb_pprot[0]`` = 0 (unprivileged), or a write to
  ``COMMAND`` or ``SLOPE`` with ``apb_pprot[1]`` = 1 (non-secure);
* a write to a read-only register, or a read of ``SLOPE``;
* ``START`` while a start is pending, or while ``STATUS[2]`` (core in reset)
  is set;
* ``SLOPE`` written, or ``TRIM`` or ``TEMP`` read, while ``STATUS[3]`` (sleep
  in reset) is set. A ``SLOPE`` write held in wait states ends so at the
  second ``clk_apb`` edge after the bit is set.

The APB domain samples each partner's reset through a flag on ``clk_apb``
and a second synchronizer. While ``clk_apb`` runs, ``STATUS[2]`` is set from
the second ``clk_apb`` edge after ``rst_core_n`` falls to the fourth edge
after it rises, and ``STATUS[3]`` follows ``rst_sleep_n`` in the same way. A
reset that falls and rises while ``clk_apb`` is stopped sets the bit from the
second to the fourth edge after the clock runs again. An access fails for a
partner in reset when the bit is set in the cycle of its setup phase or of
its access phase, and its answer and its effect always agree.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* ``START`` travels to the core on the command link, in a word that carries
  ``CAPTURES``, ``SHIFT``, ``AGC``, ``GAIN`` and ``THRESHOLD``, the fields
  that apply at a run start, as the register holds them when the word is
  sent. ``KI`` and ``KP`` travel on a link of their own, the loop link. A
  write that changes them and finds the loop link busy is sent after the
  word in flight, and only the newest value is sent. Neither link waits for
  the other, so ``KI`` and ``KP`` written before a ``START`` may reach the
  FLL after that run has begun.
* The core takes a ``START`` word only when it is idle and not preparing to
  park, so a start stays pending while a run is in progress or the core is
  asleep. Loop words are taken at any time, also during a run and while the
  core is parked, and ``KI`` and ``KP`` apply to the next pilot. With the
  core idle, awake and ``ready`` high, a pending ``START`` is taken within 48
  ``clk_apb`` plus 32 ``clk_core`` periods, or that long after the core has
  taken a ``START`` word that ``rst_apb_n`` left in the link.
* A run uses the fields that its ``START`` word carried, which are the
  register's values when that word is sent. A write that changes only those
  fields sends no word of its own. A ``CONFIG`` write during a run, with any
  strobes, changes neither the running run's threshold nor its result word. It applies to every run whose
  ``START`` is written after it. A ``START`` that was written before it and
  is still pending may carry either value. This holds for every field that
  applies at a run start.
* A ``SLOPE`` write whose word is still on its way when ``rst_sleep_n`` is
  asserted may be lost with the table, or written into the cleared table
  after the reset. Either outcome is allowed.
* A ``SLOPE`` write and a temperature step in the same sleep cycle: the step
  uses the old slope.
* A pilot and a reload word in the same cycle: the FLL is waiting, so the
  pilot is not accepted.
* A trim word from the FLL replaces T_s and sets it valid in any state.

Clock-domain transfers
----------------------

The loop, status, snapshot, slope, trim and reload links carry their words
between domains by a four-phase request and acknowledge with a link level.
The command link is two-phase and is described at the end of this section.
The sender's launch register is never reset. After its own
reset the sender drops ``link``, waits until the receiver's echo of it is low,
raises ``link`` again, and starts a transfer only when the echo is high and
the acknowledge is low. Both synchronizers of the echo and the acknowledge in
the sender reset to 1, so the sender waits for a real low even when the
receiver's clock is stopped. The receiver's link synchronizer is set to 1 by
its own reset and also by the sender's, through a flag of the sender's reset
port on the receiver's clock. An echo low therefore always reports a link
sampled low after the sender's reset, even when the receiver's clock stopped
with the sender's earlier link in its stages. The receiver takes a word
while its synchronized request and link are high and its acknowledge is
low.

In the same way the sender's synchronizer of ``arm`` (below) is cleared by
its own reset and also by the receiver's, through a flag of the receiver's
reset port on the sender's clock. A sender whose clock stopped while the
receiver was reset and armed itself again therefore sees that reset when
its clock runs again, and never loads a word on the armed level from before
the stop. The sleep unit's own ends need neither flag, since its clock
never stops and a core or APB reset lasts three of its cycles. The other
ends of its links take the flag of ``rst_sleep_n``.

A receiver that leaves reset arms itself only once it has sampled the request
low, and until then it takes no word. It reports this on a third level,
``arm``, beside the echo and the acknowledge. Its request and link
synchronizers reset to 1, so that only a sampled low counts. While its link
is open, the sender drops it whenever it sees ``arm`` or the echo low. It
raises the link only once it has seen the echo low with ``arm`` high, and
then opens it only once the echo and ``arm`` are high and the acknowledge is
low; between the two it waits, with the link high. A request that was
already high when the receiver's reset ended may belong to a word that the
sender gives up, so taking it could credit its acknowledge to the sender's
next word.

This gives the following outcomes, which the testbench checks.

* A word is never taken twice for one request, and never taken as a mixture
  of two words.
* A word that had reached the receiver's synchronizer when the sender was
  reset may still be taken once after the receiver's clock restarts. The
  sender then sends its next word, which is not lost.
* If the receiver is reset, ``arm`` falls, the sender restarts the link and
  loads a new word with its current values. This holds also when the
  sender's clock is stopped through the receiver's whole reset and the
  receiver has armed itself again before the clock runs. A word that is
  still to be sent is then sent once, after the restart.

The command link carries ``START`` words from the APB domain to the core's
ungated clock by a two-phase request and acknowledge. The sender changes
its request level with each word, and the receiver takes a word while its
synchronized request differs from its acknowledge, which it then sets equal
to the request. The sender counts the word as sent once its synchronized
acknowledge equals its request, and loads the next only then. Neither level
returns to zero, so a word can be sent as soon as the last one is
acknowledged, whatever clock has stopped since, and the link needs no link
level, echo or arm.

``rst_core_n`` clears the receiver with the rest of the core, and clears the
sender's request level and state through the APB domain's flag of
``rst_core_n``, also while ``clk_apb`` is stopped, so both levels start
equal. A word in flight is then lost, and a ``START`` still pending is sent
again once the flag is released. ``rst_apb_n`` clears the sender's state
but leaves its request level and launch register, and never touches the
receiver, so the receiver sees no change that no word made. A word in
flight when ``rst_apb_n`` comes is then still taken once. A word counts as
taken at the core edge that takes it, even where ``rst_core_n`` then cuts
its run short. The sender's own reset leaves its acknowledge synchronizer
running, as it leaves the request level, and the core's reset clears both
with the acknowledge. The sender puts a word into its launch
register one ``clk_apb`` edge before it changes the request, and only while
the acknowledge equals the request, so a reset that lands within a cycle can
take a word away but never launch one or mix its fields.

The levels ``run``, ``ready`` (sleep to core), the gate and the run echo
(core to sleep) are synchronized continuously by their receivers. A domain
that comes out of reset follows the other side's current level. The sleep
unit takes a park only from a closed gate with a low run echo while its
``run`` is low, and a wake only from a high run echo while its ``run`` is
high, so it never acts on a level that the controller showed before it had
seen the current ``run`` (step 3 of `Sleep and wake`_). The gate opens only
on a high copy of ``run``, and the run echo falls two core edges after it at
the earliest, so with each level's wire within a core period no sample shows
a closed gate with a low run echo while the gate is open.


Resets
------

Each domain has one active-low reset, asserted asynchronously and released
through a two-stage synchronizer on the domain's own clock. Control registers
are reset. Datapath registers that are always written before they are read
(sample window, lane history, launch registers, pipeline stages behind a
valid bit) are not.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Does not touch
   * - ``rst_core_n``
     - 3 ``clk_sleep`` periods
     - the run, the run tag, the exponent, the run's threshold, the FLL's T and e_prev, the peak port, the clock gate
       (closed) and the gate as the sleep unit sees it (not closed), the core ends of every transfer, the APB end of the
       command link
     - ``CONFIG``, pending start, T_s, slopes, ``slp_ack``
   * - ``rst_apb_n``
     - 3 ``clk_sleep`` periods
     - ``CONFIG`` (with ``THRESHOLD``), pending start,
       snapshots, the APB ends of every transfer but the command link's
       request level
     - every core and sleep register but the link, arm and resend state
       that the core's flags of ``rst_apb_n`` clear
   * - ``rst_sleep_n``
     - 3 ``clk_apb`` periods
     - T_s (invalid), t_ref, slopes, ``slp_ack``, ``run``, ``ready``, the
       sleep ends of every transfer, the clock controller's copies of
       ``run`` and ``ready`` and its run echo
     - every other core register and every APB register but the link,
       arm and resend state that the flags of ``rst_sleep_n`` clear

The minimum lengths let every running partner's synchronizers see the link,
request and acknowledge of a four-phase link low before the reset ends.

After ``rst_core_n`` the gate starts closed and follows ``run``. The FLL asks
for the sleep unit's trim as after a wake, and takes no pilot until the
answer arrives. The core sends its status word once, so ``STATUS``, ``PEAK``
and ``METRIC_SUM`` then show the core's reset state (no run, tag 0, peak and
sum 0). The APB domain sends ``KI`` and ``KP`` again, so the core's copy
follows the register. A run cut off by the reset hands off no word. A
``START`` still pending is sent again with the run fields
of that moment, whatever the reset did to a word in flight. That includes a
``START`` whose run the core took and finished while ``clk_apb`` was stopped
before its acknowledge arrived, which then runs a second time. A reset while
the core is parked leaves ``slp_ack`` high, and the temperature steps go on.
A reset while the sleep unit waits for the core to park cuts the run off and
closes the gate. The gate is shown closed only once the reset has ended, so
the park completes after the reset, with ``clk_core`` running then.

After ``rst_sleep_n`` the sleep unit holds ``ready`` low until its
synchronizers of the gate and the run echo have refilled (three sleep cycles),
and then follows the core. The reset cleared the clock controller's copy of
``run`` with the sleep unit's own, so what the unit then sees answers ``run``
low. While ``slp_req`` is high it keeps ``run`` low: if it sees the gate
closed it takes the asleep state at once, and otherwise it waits for the
park as in step 2, while the core finishes any run in progress and closes
the gate, or the controller leaves ``rst_core_n``. While ``slp_req`` is low
it raises ``run`` and waits for the run echo as in a wake. While ``ready`` is low the clock controller keeps the gate as
it is, and ``rst_core_n`` closes it. So after ``rst_sleep_n`` the sleep
unit raises ``run`` only on a low ``slp_req``: a block that is parked with ``slp_req`` high stays
parked through ``rst_core_n`` and ``rst_sleep_n``, alone or overlapping in
any order. ``slp_ack`` is high again from the fifth ``clk_sleep`` edge after
``rst_sleep_n`` rises. If the controller is still in ``rst_core_n`` at the
third of those edges, which samples the gate, ``slp_ack`` rises instead at
the third ``clk_sleep`` edge after the controller shows the gate closed
again, which it does at the third ``clk_core`` edge after ``rst_core_n``
rises. A ``rst_core_n`` that begins after that third edge does not delay
``slp_ack``. When ``ready`` rises, the FLL sends
its trim again, or repeats its request if it was waiting for an answer.

The FLL does this after every ``rst_sleep_n``, also when the core clock was
stopped at the port through the whole reset and so never saw ``ready`` low.
With the core awake and both clock ports running, ``TRIM`` reads the FLL's T
as valid, and ``dm_pilot_ready`` is free to rise, at most 40 ``clk_sleep``
periods after the latest of the reset's end, the core clock's restart and
the wake.

After ``rst_apb_n`` the APB domain resends ``KI`` and ``KP`` to the core, so
that the core's copy follows the register's reset value. A run in progress
keeps the fields that its ``START`` word carried, ``THRESHOLD`` among them,
and ends with them. The next run uses what its own ``START`` word carries,
which is the reset value (``THRESHOLD`` = 0) unless ``CONFIG`` has been
written since the reset. The exception is a ``START`` word that was in flight when
``rst_apb_n`` came. It is still taken once, even after a park, and it then
starts one run with the run fields that it was loaded with, while
``COMMAND`` reads no start pending. A loop word that was in flight may likewise still reach the core
once, and is then followed by the reset value. The snapshot registers read
their reset values until the core and the sleep unit have sent them again,
which each does as soon as its link to the APB domain is up again.

The core and the sleep unit each send their current
snapshot after every ``rst_apb_n``, whether or not it has changed since the
last word sent, and also when their clock was stopped through the whole
reset. While both clocks run, ``STATUS``, ``PEAK`` and ``METRIC_SUM`` show
the core's current values again at most 24 ``clk_apb`` periods plus 16
``clk_core`` periods after ``rst_apb_n`` rises, and ``TRIM`` and ``TEMP``
the sleep unit's at most 24 ``clk_apb`` periods plus 16 ``clk_sleep``
periods after it. The core can send only while its clock runs. While the
core is parked, or its clock is stopped at the port, ``STATUS``, ``PEAK`` and
``METRIC_SUM`` read their reset values, and the core sends them within the
same bound counted from the first core clock edge after the clock runs
again, as long as it keeps running.

No port accepts a transfer while the logic behind it is in reset.
``dm_peak_valid`` and ``dm_pilot_ready`` are low during ``rst_core_n``,
``fe_valid`` is ignored, ``slp_ack`` is low during ``rst_sleep_n``, the APB
holds an access during ``rst_apb_n`` in wait states as `Registers`_ gives,
and it answers the cases above with ``apb_pslverr``.

Test mode
---------

With ``test_mode`` high every domain runs on ``clk_scan``, every reset
synchronizer passes its port directly, and the reset ports are timed on
``clk_scan``. ``STATUS[3:2]`` then follow the reset ports two ``clk_scan``
edges late, through their second synchronizers. ``scan_en`` opens every clock
gate and shifts the eight chains from ``scan_in`` to ``scan_out``. Each chain holds flops of one functional
domain only.
