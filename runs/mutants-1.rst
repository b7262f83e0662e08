mutants-1: tests for the survivors of signoff-11
================================================

signoff-11 left six mutants alive, three in each draw. We answered three with
new checks in the bench and worked the other three through to show that no
port or register can tell them from the design. Nothing under ``rtl/`` changed.

.. code-block:: text

   signoff run signoff/barrow_acq.toml --only bench --out build/bench_4 -j 6
   PASS  bench        18 of 18 items passed, 30 s

   signoff run signoff/barrow_acq.toml --only mutants --out build/mutants_1 -j 6
   PASS  mutants      2 of 2 items passed, 550 s
     all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
     survivor 1 (all): rtl/acq_sleep.sv:218: u_sleep.trim_arrived stuck at 1 ...
     survivor 30 (all): rtl/acq_fll.sv:93: bit 0 of 'assign product = ($signed({prod_hh_q, 16'd0}))' stuck at 0 ...
     survivor 98 (control): rtl/acq_lane.sv:481: u_lane[0].u_logic.write_now inverted in 'write_now || read_now' ...

Each survivor was also made by hand in a scratch copy of the RTL and run
through the whole bench of this commit, so that the failing run is known.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
     - Bench runs that fail
   * - ``acq_sleep.sv:218``, ``trim_arrived`` stuck at 1 (``answer_q``)
     - argument below
     - none
   * - ``acq_lane.sv:430``, lane 1's read condition stuck at 1 (``read_now``)
     - SRAM model's port-0 rate check
     - ``workload``, ``stops``, ``runs32``, ``bins``, ``agc``
   * - ``acq_fll.sv:93``, bit 0 of ``{prod_hh_q, 16'd0}`` stuck at 0
     - argument below
     - none
   * - ``acq_lane.sv:481``, lane 0's ``write_now`` inverted (``addr_q``)
     - argument below
     - none
   * - ``acq_intake.sv:135``, ``capture_q == run_captures`` stuck at 0 (``more_q``)
     - ``agc``, peak word refused past a further capture window
     - ``agc``
   * - ``acq_intake.sv:163``, ``run_start`` inverted (``heard_q``)
     - ``agc``, single case with AGC forced on
     - ``agc``

New checks
----------

The bench now computes the gain of each capture and the gain after the run
from the samples it drives, by the rules of the interface specification
(Gain control), and checks the per-capture values against the reference
where ``CONFIG`` is the case's own. ``fe_gain`` must equal the after-run value
for as long as the peak word waits. Two runs were added to ``agc``:

* The single case with ``AGC`` forced on. Its capture peaks at 63, between
  the thresholds, so the gain must hold. The ``heard_q`` mutant clears the
  accumulated flag every cycle and steps up on the last sample (14) alone::

     check failed: fe_gain 45 while the peak word waits, expected 44 after the last capture

* The workload case with ``dm_peak_ready`` held low until a further capture
  window has passed. A run takes N captures (Captures), so the gain must stay
  at 42. The ``more_q`` mutant never ends the capture sequence and steps
  once more::

     check failed: fe_gain 43 while the peak word waits, expected 42 after the last capture

The plan (Memories) gives each macro's port-0 rate in a pass: one read every
twelve cycles for a capture macro, one read and one write every twelve
cycles for a metric macro, and capture writes further apart. The bench's
SRAM model now reports a second read or a second write within twelve
cycles. The ``read_now`` mutant reads lane 1's macro in every cycle of a
later pass and changes no port, since each cell still takes the word read
two cycles ahead of it::

   %Error: sky130_sram_2kbyte_1rw1r_32x512_8.v:73: Assertion failed in
   barrow_acq_tb.dut.u_lane[1].u_ram.u_macro: ... read only 1 cycle(s) after the one before

The rate check runs only where a plusarg names a test, which every run of
the system bench does. The scan bench shifts the select registers at will
and passes no such plusarg.

Survivors that no port shows
----------------------------

**acq_fll.sv:93.** The low 16 bits of ``{prod_hh_q, 16'd0}`` are the constant
``16'd0``, so bit 0 is 0 with or without the mutant. An induction proof of
the FLL module alone, the design against the mutant, proves all 534
compared signals equal.

**acq_lane.sv:481.** The mutant loads ``addr_q`` with ``word_q`` in every cycle
except a write, where the design loads it only at a read or a write. At a
read both load ``word_q``. At a write the mutant keeps the value loaded in
the cycle before, and that value is already ``word_q``. The cycle before a
write is never a write, because cells come at least four cycles apart, and
``word_q`` moves only at reset, at ``pass_start`` or at the write edge itself. Every
other difference lies in cycles where ``csb_q`` is high, in which the macro
ignores its address. In scratch copies of the design and the mutant, the
SRAM model logged every port-0 access (time, macro, write enable, address,
data). The two logs were the same over all twelve bench runs, 400,718
accesses in all.

**acq_sleep.sv:218.** With the mutant the reload sender follows the request
flag of the last word that the sleep unit took from the FLL, not the arrival
of a request. After a request it therefore keeps sending reload words until
the FLL's next trim update arrives. Each word carries the valid flag and
T_s of its launch, and the FLL ignores a reload word unless it is waiting
for one. The FLL waits only after a wake or after ``rst_core_n``.

* Before a park the FLL must be quiet. After every answer its launch
  register still holds the request, so it sends an update, and that update
  is acknowledged before the core parks. At a wake the last word taken is
  therefore an update, and the mutant owes no answer.
* ``rst_core_n`` resets the FLL's reload receiver, whose arm level stays low
  for at least three sleep periods (Resets). The sleep unit's sender loses
  the link and drops the word in flight. It loads a word again only once the
  link is rebuilt, which needs the gated core clock, so the core is not
  parked and the sleep unit takes no temperature step. A trim update sent before the reset has
  been taken or dropped by then, and the waiting FLL sends only requests.
  The word that the FLL takes thus holds the same T_s and flag as the
  design's answer.

What remains is when the answer arrives, which the specification leaves
open. We checked this in a scratch bench, not committed, that placed a
second ``rst_core_n`` at 64 offsets, a quarter sleep cycle apart, after the
release of a first one, with pilots offered back to back, over three seeds.
The mutant sent 194 reload words where the design sent 111. In all 192
cases the first pilot after the reset came at the same time and with the
same ``slp_trim``, and so did ``slp_trim`` after the pilots. Twelve of the
192 placed the reset between an answer and the update that follows it.

Cost
----

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - mutants caught, all draw
     - 27 of 30
     - 28 of 30
   * - mutants caught, control draw
     - 17 of 20
     - 19 of 20
   * - ``agc`` simulated time
     - 1.95 ms
     - 3.71 ms
   * - simulated time of all twelve runs
     - 34.7 ms
     - 36.4 ms
   * - bench wall time, ``-j 6``
     - 28 s
     - 30 s

The mutant counts before are those of signoff-11, and the times before come
from a bench run of 9efc7fc on this machine. The other eleven runs end at
the same simulated time as before. Wall times move by a few seconds from
run to run here.

Checks run after the bench changed
----------------------------------

On the commit that carries these changes, with the release's layout
(final-10) in the build folder:

.. code-block:: text

   signoff run signoff/barrow_acq.toml --only bench --out build/bench_m1 -j 6
   PASS  bench        18 of 18 items passed, 29 s
   signoff run signoff/barrow_acq.toml --only gatesim --out build/gatesim_m1 -j 6
   PASS  gatesim      24 of 24 items passed, 451 s
   make checks
   check-xprop: PASS (9554 samples of the control outputs, none unknown)
   check-wake: PASS (at most 4 core cycles from run to the first sample over 10 phases, limit 6)
   check-reset-arcs: PASS (829 pins behind 5 synchronizers: func 829 timed, sleep 277 timed and 552 with the clock off, shift 829 timed)
   check-scan: PASS (8 chains hold 14944 of 14944 scan flops, longest 2387, 2451 pattern bits each)
   check-xfer: PASS (seeds 1 2 3 4, 400 random rounds each)
   check-history-clock: PASS (bench run dither)

The gate-level runs carry the SRAM model's rate check too, and the scan
check passed with it in place.

Not run
-------

* No whole sign-off and no coverage run. The coverage figure stays that of
  signoff-11.
* In the team simulator we ran ``agc``, ``workload``, ``single`` and ``stops``,
  the history-clock check (``dither``), and the X-propagation and wake
  checks before the commits above, and ``make checks`` after them. All
  passed, and the three killed mutants fail there too. The other bench
  runs were not repeated there.
