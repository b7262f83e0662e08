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

The picture is release 1.4's layout (run final-12), written by `make
doc-picture`.

## Status

Release 1.4 is release 1.3 with six defects at resets, sleep, wake and the
command link mended (`doc/eco.rst`, release 1.4 plan): a `START` that
waited through a park is taken at the first gated edge after the wake, also
behind a `CONFIG` written while parked; `slp_ack` rises only once the clock
controller has seen `run` low after its reset; a sender's reset sets the
receiver's link synchronizer, which ends the stale echo of review row AJ1;
an APB access during the APB reset waits (row AK7); partner reset flags pass
a second synchronizer before any use as data; and a `CONFIG` written while a
`START` waits goes to the core first, once. `ID` reads version 4. The
command receiver moves from the gated to the ungated core clock, which the
ECO stage of releases 1.2 and 1.3 cannot do, so release 1.4 is a new run of
the whole flow on its patched copy (run final-12, `runs/final-12.rst`). Its
RTL, bench and model are release 1.1's `rtl/`, `tb/` and `model/` with the
patches of `eco/`, `eco/status/` and `eco/resets/` applied in that order to
a copy under `build/rel14`. `rtl/` and the locked patches are unchanged.

`make signoff` in a fresh clone of c490cf7, beside the locked files and with
an empty HOME, built release 1.4 and passed every step in 42 minutes
(signoff-25): `SIGNOFF PASS barrow_acq_rel14: 30 passed; not applicable:
frozen, rebuilt, levels, record`, the clock report, the hand-off reports with
the reset-arc check on the hand-off netlist, the Liberty comparison, the
floorplan check, every own check and the equivalence proof of the routed
netlist against the patched RTL. All seventeen planted faults were caught.
The figures below come from signoff-25 unless a row names another source;
release 1.3's are in `runs/signoff-21.rst`, and the earlier runs of release
1.4 in `runs/final-12.rst`, `runs/signoff-23.rst` and `runs/signoff-24.rst`.

Release 1.4 is signed off on `make signoff`. The release bars then passed
on that layout from the records commit 9496c36 (signoff-26): `SIGNOFF PASS
barrow_acq_rel14: 31 passed; not applicable: frozen, rebuilt, levels`.
`.ci/run` passed 14 of 14 steps in about 18 minutes in a fresh clone of
9496c36 with an empty HOME.

| Target | Release 1.4 | Source | State |
| --- | --- | --- | --- |
| 75 MHz core clock, setup at ss in every mode | +0.209 ns worst | signoff-25 slack | met |
| hold in every mode at ss, tt and ff | +0.100 ns worst | signoff-25 slack | met |
| recovery and removal on every reset, all modes, ss and ff | met | signoff-25 slack, hand-off reset reports | met |
| no multicycle or false path on reset arcs after the synchronizers; no reset synchronizer's output used as data | 852 pins behind 8 synchronizers, none excepted, no data load | `make rel14-check-reset-arcs` on the synthesis and on the hand-off netlist | met |
| setup uncertainty 3% of each period, hold 50 ps | as required | signoff-25 sdc | met |
| `clk_core` skew 0.6 ns, insertion 3.5 ns | 0.272 / 3.408 ns at ss (3.246 without derate); 0.189 / 1.910 at tt; 0.130 / 1.270 at ff | `make rel14-clock-report` in signoff-25 | met |
| `clk_apb` 0.8 / 4.0 ns | 0.106 / 2.038 ns at ss | the same | met |
| `clk_sleep` 0.8 / 4.0 ns | 0.019 / 2.131 ns at ss | the same | met |
| clock-pin slew at tt, 150 ps | 131.0 ps worst | signoff-25 clocks | met |
| port registers near the mean clock arrival | met in every mode | signoff-25 clocks | met |
| wake request to first accepted sample, at most 6 core cycles | 5 cycles, `START` alone and behind a `CONFIG` written while parked, 20 wakes at 10 sleep-clock phases | `make rel14-check-wake` (the run's first sample found from `PEAK` and `METRIC_SUM`) | met while `clk_core` runs at the port; open with it stopped (row AL2) |
| 20 stops and restarts of core and APB clocks, bit-exact | bit-exact | bench run `stops` | met |
| minimum pulse width at every gated clock | met | signoff-25 slack, hand-off clock-stop reports | met |
| capture to peak, at most 5,999 core cycles | 5,199 | bench, `FIGURE capture_cycles` | met |
| release 1.4's six mends: wake with a pending `START`, `slp_ack` after a core reset, stale echo, APB wait states after `rst_apb_n`, partner flags synchronized, `CONFIG` ahead of a waiting `START`; `ID` version 4 | each new test fails on release 1.3 and passes; each mend taken back out is caught | bench and transfer check of `signoff/barrow_acq_rel14.toml`, its faults, the reset-arc check | met |
| static IR drop 2% per rail, 4 mW per SRAM | 0.166% (2.99 mV), fed at the met5 stripe ends | signoff-25 ir | met |
| 3:2 outline at 45% starting utilization | core 2,248.48 x 1,496.00 µm (1.503), 45.18% | floorplan of final-12, `make rel14-check` | met (within the row step that the floorplan check allows) |
| die area at most 3,460,000 µm² | 3,459,993 µm² | signoff-25 goals | met |
| about 37,000 cells | 36,439 synthesized | signoff-25 size | met |
| nine SRAM macros as planned; four to seven lanes, one macro each, accepted | eight (`LANES` = 5 by the sizing rule) | `runs/sizing.rst` | met (within the accepted range) |
| signals on met1 to met4, power on met4 and met5 | as required | signoff-25 routing | met |
| no global-route overflow before detailed routing | 0 edges at the release's seed, and at seeds 2 to 9 | final-12, `runs/final-12.rst` | met |
| equivalence of the routed netlist to the patched RTL | proved | the equivalence checker in `make signoff`; signoff-25 equiv and rtl | met |
| DRC, LVS, antennas | clean, the nets into the SRAMs included | signoff-25 | met |
| slew, capacitance, fanout, port buffers | clean | signoff-25 electrical | met |
| port budgets, drivers and loads | as required | signoff-25 sdc | met |
| coverage 90% of lines and branches | 99.1% lines, 98.9% branches | signoff-25 coverage | met |
| mutants 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff-25 mutants | met |

Open and weak points:

- A `START` written behind a `CONFIG` while `clk_core` is stopped at the
  port, during a park, misses the wake target: the `CONFIG` word needs a
  whole handshake once the clock runs again (review row AL2, 26 core edges
  in the reviewer's simulation). No mend can take a word through a link
  whose receiving clock is stopped; the specification states the condition
  and the wake check runs with the clock running.
- A status word in flight when the core parks is finished only after the
  wake (row AJ2), as the specification states.
- The core clock's insertion meets at ss with 92 ps to spare at
  placer seed 1. Seed 2 of the same floorplan misses it (3.542 ns), so the
  margin rests on the placer's draw (`runs/final-12.rst`).
- `fe_gain` takes a run's `GAIN` at the edge that registers the run's first
  sample, so that sample was taken under the previous gain. This is the
  behaviour of every release; the specification now says so, and the bench
  exempts that sample from its gain check.
- The bench's twelve runs took 40.35 s in Verilator alone on the idle
  machine (44 s inside the sign-off), over the 40 s that review row R11 set
  for them. Release 1.3's bench took 40.09 s on the same machine, so the
  release 1.4 tests add about a third of a second; signoff-21 measured 33.9 s
  for it elsewhere.
- Three mutant survivors of release 1.1 are argued in `runs/mutants-1.rst`.

RTL freeze: release 1.1's RTL, frozen at commit 9b0dbe4 and changed since
only for reports and reviews, stays in `rtl/` and is locked; each later
release is a patch applied to a copy.

There is no hierarchy, so no flat timing across levels is needed. SRAM
timing rests on the typical-only view, derated at each corner, and is an
estimate. The equivalence checker proves the placed and the routed netlist
equal to the patched RTL in functional mode; scan shift is covered by
`make rel14-check-scan` instead.

## Releases

Release 1.4 is the layout that `make signoff` builds from commit 17e6156 or
later (run final-12). Its hand-off views and reports are in
`build/rel14/views_out`, and `doc/integration.rst` describes what changed
for the host. The release build is `make signoff` from a clean checkout,
then `signoff run signoff/barrow_acq_rel14.toml -j 8 --release`.

Releases 1.1 to 1.3 are signed off at commit 9a012d8, where `make signoff`
rebuilds release 1.1 (run final-11, commit e9975c2) and the functional ECOs
of release 1.2 (run eco-1) and release 1.3 (run eco-2) on it
(`runs/signoff-21.rst`). Their ECO stage (`eco/layout.tcl`,
`scripts/eco_cones.py`, the settings under `eco/` and `eco/status/`), their
sign-off configurations and `[frozen]` tables stay in the tree and in
`eco.mk` (`make eco-signoff`, `make eco2-signoff`), outside `make signoff`
and CI, and run as signed off at that commit. Release 1.0 was commit ae5da4a
(`runs/release-1.0.rst`).

## Documents

- `doc/plan.rst`: the plan, with the schedule, clocking, port budgets,
  floorplan and power grid, and the derivation of the main sizes.
- `doc/interface.rst`: every port, register, reset and transfer rule, and
  the search arithmetic to the bit; the bench and the model are written
  from it.
- `doc/eco.rst`: how releases 1.2 and 1.3 were made as ECOs and release 1.4
  as a new run.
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
| `make ci` | the test command that CI runs (about 18 minutes) |
| `make rel14-source` | release 1.4's patched copy of the RTL, bench and model in `build/rel14/src` |
| `make rel14` | the whole flow on that copy: synthesis to GDS, the picture and the hand-off views, in `build/rel14` |
| `make rel14-TARGET` | any other target on release 1.4's folder, such as `make rel14-check-wake` or `make rel14-handoff-reports` |
| `make signoff` | release 1.4 from a clean checkout: the flow, the hand-off reports, the whole sign-off with `--record`, the clock report, the floorplan check, the project's own checks and the equivalence proof |
| `make rel14-clock-report` | skew and insertion of each clock at each corner, with and without the late derate |
| `make rel14-checks rel14-check` | the project's own checks and the floorplan check |
| `make` | release 1.1's synthesis through placement into `build/flow` |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` |

`make signoff` builds and judges the release from a clean checkout, without
an overflow allowance: global route stops the build if an edge is left over
capacity (`ROUTE_OVERFLOW_ALLOWED` lets a trial run go on, and `make
signoff` unsets it).
