# Barrow-ACQ

Barrow-ACQ is the cell-acquisition engine of a crystal-free NB-IoT modem. It
captures 12.8 ms of the downlink, searches it for the NPSS over 1,200 timing
cells and five frequency bins spanning ±30 kHz, accumulates the search over
1 to 32 captures and hands the best cell to the demodulator. It also closes a
frequency-locked loop on the demodulator's pilots and keeps the 20-bit
oscillator trim, which its always-on sleep unit corrects for temperature
while the core clock is stopped. The block runs four clocks (core 75 MHz,
APB 25 MHz, sleep 32.768 kHz, scan 25 MHz) whose domains stop, restart and
reset independently.

It is one flat hard block on sky130hd with eight SRAM macros and about
36,000 cells, taken from SystemVerilog to GDS and judged at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95.

![layout](doc/layout.png)

The picture is release 1.6's layout (run final-14), written by `make
doc-picture`.

## Status

Release 1.6 is release 1.5 with the wake of a parked block by `rst_core_n`
across a short `rst_sleep_n` mended (review row AO2; `doc/eco.rst`, release
1.6 plan). In release 1.5 the clock controller's `parked` level was cleared
by the core's reset, and a sleep unit rebuilding after `rst_sleep_n` read
that as a running core, woke it with `slp_req` high, and then took a stale
`parked` for the park, so `slp_ack` rose during a capture. Now the
controller shows the sleep unit its gate, through a twin that the core's
reset clears, and a run echo, its copy of `run` two core edges late; the
sleep unit takes a park only from a closed gate with a low run echo and a
wake only from a high one, and after its rebuild it keeps `run` low while
`slp_req` is high. A block parked with `slp_req` high stays parked through
both resets in any order. `ID` reads version 6. The clock controller's
registers change, so release 1.6 is a new run of the whole flow on its
patched copy (run final-14, `runs/final-14.rst`), placed with seed 2. Its
RTL, bench and model are release 1.1's `rtl/`, `tb/` and `model/` with the
patches of `eco/`, `eco/status/`, `eco/resets/`, `eco/start/` and
`eco/park/` applied in that order to a copy under `build/rel16`. `rtl/` and
the locked patches are unchanged.

`make signoff` in a fresh clone of 232cb85, beside the locked files and with
an empty HOME, built release 1.6 and passed every step (signoff-31,
`runs/signoff-31.rst`): `SIGNOFF PASS barrow_acq_rel16`, the clock report,
the hand-off reports with the reset-arc check on the hand-off netlist, the
Liberty comparison, the floorplan check, every own check and the
equivalence proof of the routed netlist against the patched RTL. All
twenty-five planted faults were caught. The first try from bd1d2ab
(signoff-30) failed on one planted fault whose build placed the release
again at the wrong seed; the same record describes it. The figures below
come from signoff-31 unless a row names another source; release 1.5's are
in `runs/signoff-28.rst`.

Release 1.6 is signed off on `make signoff`. The release bars then passed
on that layout from the records commit 3264704 (signoff-32): `SIGNOFF PASS
barrow_acq_rel16: 31 passed; not applicable: frozen, rebuilt, levels`.
`.ci/run` passed 15 of 15 steps in 13 minutes in a fresh clone of 232cb85
with an empty HOME, beside signoff-31. Later commits change only documents
and records.

| Target | Release 1.6 | Source | State |
| --- | --- | --- | --- |
| 75 MHz core clock, setup at ss in every mode | +0.367 ns worst | signoff-31 slack | met |
| hold in every mode at ss, tt and ff | +0.103 ns worst | signoff-31 slack | met |
| recovery and removal on every reset, all modes, ss and ff | met | signoff-31 slack, hand-off reset reports | met |
| no multicycle or false path on reset arcs after the synchronizers; no reset synchronizer's output used as data | 865 pins behind 9 synchronizers, none excepted, no data load | `make rel16-check-reset-arcs` on the synthesis and on the hand-off netlist | met |
| setup uncertainty 3% of each period, hold 50 ps | as required | signoff-31 sdc | met |
| `clk_core` skew 0.6 ns, insertion 3.5 ns | 0.329 / 3.264 ns at ss (3.108 without derate); 0.210 / 1.818 at tt; 0.140 / 1.207 at ff | `make rel16-clock-report` in signoff-31 | met at placer seed 2 (seeds 1 to 3 meet, seed 4 misses) |
| `clk_apb` 0.8 / 4.0 ns | 0.030 / 1.855 ns at ss | the same | met |
| `clk_sleep` 0.8 / 4.0 ns | 0.032 / 2.107 ns at ss | the same | met |
| clock-pin slew at tt, 150 ps | 129.8 ps worst | signoff-31 clocks | met |
| port registers near the mean clock arrival | met in every mode | signoff-31 clocks | met |
| wake request to first accepted sample, at most 6 core cycles | 5 cycles, and 6 after `rst_core_n` during a park with `clk_core` stopped; 70 wakes at 10 sleep-clock phases: `START` alone or behind a `CONFIG`, with `clk_core` running or stopped at the port, behind an open handshake, and after `rst_apb_n` or `rst_core_n` in the park | `make rel16-check-wake` (the run's first sample found from `PEAK` and `METRIC_SUM`) | met |
| 20 stops and restarts of core and APB clocks, bit-exact | bit-exact | bench run `stops` | met |
| minimum pulse width at every gated clock | met | signoff-31 slack, hand-off clock-stop reports | met |
| capture to peak, at most 5,999 core cycles | 5,199 | bench, `FIGURE capture_cycles` | met |
| release 1.6's mend: no wake and no early `slp_ack` with `slp_req` high across `rst_core_n` and `rst_sleep_n` at their minimum lengths, in a park, during a run and with `clk_core` stopped; `ID` version 6 | the bench run `reset_min` fails on release 1.5 and passes; each mend taken back out is caught | bench and faults of `signoff/barrow_acq_rel16.toml` | met |
| static IR drop 2% per rail, 4 mW per SRAM | 0.165% (2.98 mV), fed at the met5 stripe ends | signoff-31 ir | met |
| 3:2 outline at 45% starting utilization | core 2,248.48 x 1,496.00 µm (1.503), 45.18% | floorplan of final-14, `make rel16-check` | met (within the row step that the floorplan check allows) |
| die area at most 3,460,000 µm² | 3,459,993 µm² | signoff-31 goals | met |
| about 37,000 cells | 36,344 synthesized | signoff-31 size | met |
| nine SRAM macros as planned; four to seven lanes, one macro each, accepted | eight (`LANES` = 5 by the sizing rule) | `runs/sizing.rst` | met (within the accepted range) |
| signals on met1 to met4, power on met4 and met5 | as required | signoff-31 routing | met |
| no global-route overflow before detailed routing | 0 edges at seeds 1 to 4 | final-14, `runs/final-14.rst` | met |
| equivalence of the routed netlist to the patched RTL | proved | the equivalence checker in `make signoff`; signoff-31 equiv and rtl | met |
| DRC, LVS, antennas | clean, the nets into the SRAMs included | signoff-31 | met |
| slew, capacitance, fanout, port buffers | clean | signoff-31 electrical | met |
| port budgets, drivers and loads | as required | signoff-31 sdc | met |
| coverage 90% of lines and branches | 99.3% lines, 99.2% branches | signoff-31 coverage | met |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff-31 mutants | met |

Open and weak points:

- The core clock's margins rest on the placer's draw: on release 1.6's
  netlist seeds 1 to 3 meet its skew and insertion targets and seed 4,
  release 1.5's seed, misses them (`runs/final-14.rst`). Seed 2 leaves 271
  ps of skew and 236 ps of insertion at ss; seeds 5 and 6 were not run.
- The wake target is met with no cycle to spare after `rst_core_n` during a
  park with `clk_core` stopped (edge 7, 6 cycles), in zero-delay simulation.
  Step 6 of Sleep and wake states the margins that the bound needs: two
  `clk_apb` edges after the `START` access, the access ended two `clk_apb`
  periods before the wake, and any `rst_core_n` five.
- The sleep unit combines two levels that cross through separate
  synchronizers, the gate and the run echo. That no sample shows a park
  while the gate opens rests on the echo falling two core edges after the
  gate opens at the earliest and on each wire's bound of one core period
  (review row AP1); the zero-delay benches cannot reach a wire skew.
- The planted fault that drops the run echo from the park
  (`park_without_echo`) is caught by one case only, with `clk_core` stopped
  after three edges. By reasoning, with the clock running the shown gate
  alone gives the same answer in every case that a zero-delay bench reaches.
- The specification gives no upper bound for the park after `rst_core_n`
  ends or after a run's peak hand-off (the bench uses loose bounds of its
  own), and does not say what `STATUS` shows in a park after `rst_core_n`.
- The bench run `reset_min` at the nominal sleep clock (`+sleep_ns=30517.578`,
  not one of the design file's runs) fails in its own steady-pilot step
  ("steady pilots ran out"), before the release 1.6 cases, which pass there.
  This was seen once and not looked into.
- A `START` whose run the core took and finished while `clk_apb` was stopped
  runs a second time if `rst_core_n` comes before its acknowledge reaches
  the APB domain (row AN5). The specification allows it for a pending
  `START`, and the integration notes say so.
- A `rst_apb_n` whose clear reaches the command sender within an edge's
  window can only take a word away (row AO4). That rests on the design's
  structure; the zero-delay benches cannot reach the case.
- The bench does not catch the planted faults that take the sender's arm
  flag or the receiver's link flag back out; the transfer-pair check
  catches both. Release 1.3's mend of the trim request is now redundant with
  the clock controller's copy of `ready`, so its fault is no longer planted.
- A status word in flight when the core parks is finished only after the
  wake (row AJ2), as the specification states.
- `fe_gain` takes a run's `GAIN` at the edge that registers the run's first
  sample, so that sample was taken under the previous gain. This is the
  behaviour of every release; the specification says so, and the bench
  exempts that sample from its gain check.
- The bench's twelve runs took 45.3 s inside signoff-31, beside its other
  checks and CI, and 40.5 s inside signoff-30, over the 40 s that review row
  R11 set for them; sign-off notes that this slows the gate-level and mutant
  runs, and passes. They were not timed alone on an idle machine.
- Three mutant survivors of release 1.1 are argued in `runs/mutants-1.rst`.

RTL freeze: release 1.1's RTL, frozen at commit 9b0dbe4 and changed since
only for reports and reviews, stays in `rtl/` and is locked; each later
release is a patch applied to a copy.

There is no hierarchy, so no flat timing across levels is needed. SRAM
timing rests on the typical-only view, derated at each corner, and is an
estimate. The equivalence checker proves the routed netlist equal to the
patched RTL in functional mode; scan shift is covered by `make
rel16-check-scan` instead.

## Releases

Release 1.6 is the layout that `make signoff` builds from commit 232cb85 or
later (run final-14). Its hand-off views and reports are in
`build/rel16/views_out`, and `doc/integration.rst` describes what changed
for the host. The release build is `make signoff` from a clean checkout,
then `signoff run signoff/barrow_acq_rel16.toml -j 8 --release`.

Release 1.5 is signed off at commit 469f54e, where `make signoff` rebuilds
it (run final-13, `runs/signoff-28.rst`); its configuration and patches stay
in the tree and in `eco.mk` (`make rel15-signoff`), outside `make signoff`
and CI. Later commits change the flow's slow-load step and make the placer's
seed an input of placement, which release 1.5's scan fault does not pass, so
release 1.5 is rebuilt at 469f54e; it was not run at later commits. Release 1.4 is signed off at commit b419182, where `make signoff`
rebuilds it (run final-12, `runs/signoff-25.rst`); its configuration and
patches stay in the tree and in `eco.mk` (`make rel14-signoff`), outside
`make signoff` and CI. At later commits release 1.4 fails the wake check's
stopped-clock variants, whose misses release 1.5 mends. Releases 1.1 to 1.3
are signed off at commit 9a012d8, where `make signoff` rebuilds release 1.1
(run final-11, commit e9975c2) and the functional ECOs of release 1.2 (run
eco-1) and release 1.3 (run eco-2) on it (`runs/signoff-21.rst`). Their ECO
stage (`eco/layout.tcl`, `scripts/eco_cones.py`, the settings under `eco/`
and `eco/status/`), their sign-off configurations and `[frozen]` tables stay
in the tree and in `eco.mk` (`make eco-signoff`, `make eco2-signoff`),
outside `make signoff` and CI, and run as signed off at that commit.
Release 1.0 was commit ae5da4a (`runs/release-1.0.rst`).

## Documents

- `doc/plan.rst`: the plan, with the schedule, clocking, port budgets,
  floorplan and power grid, and the derivation of the main sizes.
- `doc/interface.rst`: every port, register, reset and transfer rule, and
  the search arithmetic to the bit; the bench and the model are written
  from it.
- `doc/eco.rst`: how releases 1.2 and 1.3 were made as ECOs and releases
  1.4 to 1.6 as new runs.
- `doc/design_review.rst`: the reviews and what covers each case.
- `doc/integration.rst`: notes for the chip integrator.
- `runs/`: the table of layout runs and a record of each run that decided
  something; `runs/sizing.rst` sets the lane count.

## Building and testing

The machine needs the `signoff` command, the sky130A kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, `jq`, `patch`,
and the team's synthesis, layout, simulation and equivalence tools, which
`tools/` names (with their versions in `tools/README.rst`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 13 minutes) |
| `make rel16-source` | release 1.6's patched copy of the RTL, bench and model in `build/rel16/src` |
| `make rel16` | the whole flow on that copy at placer seed 2: synthesis to GDS, the picture and the hand-off views, in `build/rel16` |
| `make rel16-TARGET` | any other target on release 1.6's folder, such as `make rel16-check-wake`, `make rel16-check-toggle` or `make rel16-handoff-reports` |
| `make signoff` | release 1.6 from a clean checkout: the flow, the hand-off reports, the whole sign-off with `--record`, the clock report, the floorplan check, the project's own checks and the equivalence proof |
| `make rel16-clock-report` | skew and insertion of each clock at each corner, with and without the late derate |
| `make rel16-checks rel16-check` | the project's own checks and the floorplan check |
| `make` | release 1.1's synthesis through placement into `build/flow` |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` |

`make signoff` builds and judges the release from a clean checkout, without
an overflow allowance: global route stops the build if an edge is left over
capacity (`ROUTE_OVERFLOW_ALLOWED` lets a trial run go on, and `make
signoff` unsets it).
