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

The picture is release 1.3's layout (run eco-2), written by `make
doc-picture` from the ECO's folder.

## Status

Release 1.3 is release 1.2 with the status word sent again after every APB
reset and the trim after every sleep reset, also when the core clock was
stopped through it (design review rows AI11 and AK1), and `ID` version 3. It
is made as a functional ECO on release 1.2's routed database
(`runs/eco-2.rst`, `doc/eco.rst`). Release 1.2 is release 1.1 with the
detection threshold, made the same way on release 1.1's database
(`runs/eco-1.rst`). Release 1.1's RTL, release 1.2's patches and the flow
that builds both are unchanged, and `make` still builds release 1.1 and
then release 1.2 from them, identical to final-11 and eco-1; release 1.3's
RTL, model and bench are the patches in `eco/status`, applied after release
1.2's to a copy under `build/eco2`.

`make signoff` in a fresh clone of 5cbaab1, beside the locked files and with
an empty HOME, rebuilt release 1.1 (identical to final-11) and the ECOs of
release 1.2 (identical to eco-1) and release 1.3 (run eco-2) on it, and
passed every step of all three (signoff-21): `SIGNOFF PASS barrow_acq: 30
passed`, `SIGNOFF PASS barrow_acq_eco: 30 passed` and `SIGNOFF PASS
barrow_acq_eco2: 31 passed`, the clock reports, the hand-off reports with
the reset-arc check on each hand-off netlist, the Liberty comparisons, the
floorplan checks, every own check and the equivalence proofs of both ECOs'
routed netlists against their patched RTL. Release 1.3 figures below come
from signoff-21 and its clock report unless a row names another source;
release 1.2's are in `runs/eco-1.rst` and release 1.1's in
`runs/signoff-16.rst`.

Release 1.3 is signed off on `make signoff`. The release bars then passed
on that layout from the records commit e0e7828 (signoff-22): `SIGNOFF PASS
barrow_acq_eco2: 32 passed; not applicable: rebuilt, levels`. `.ci/run`
passed 18 of 18 steps in about 13 minutes in a fresh clone of e0e7828 with
an empty HOME.

| Target | Release 1.3 | Source | State |
| --- | --- | --- | --- |
| 75 MHz core clock, setup at ss in every mode | +0.210 ns worst | signoff-21 slack | met |
| hold in every mode at ss, tt and ff | +0.100 ns worst | signoff-21 slack | met |
| recovery and removal on every reset, all modes, ss and ff | met | signoff-21 slack, hand-off reset reports | met |
| no multicycle or false path on reset arcs after the synchronizers | 845 pins behind 7 synchronizers, none excepted | `make check-reset-arcs` on the patched synthesis and on the hand-off netlist | met |
| setup uncertainty 3% of each period, hold 50 ps | as required | signoff-21 sdc | met |
| `clk_core` skew 0.6 ns, insertion 3.5 ns | 0.371 / 3.453 ns at ss (3.289 without derate); 0.241 / 1.936 at tt; 0.167 / 1.291 at ff | `make clock-report` on the ECO | met |
| `clk_apb` 0.8 / 4.0 ns | 0.093 / 1.900 ns at ss | `make clock-report` on the ECO | met |
| `clk_sleep` 0.8 / 4.0 ns | 0.023 / 2.182 ns at ss | `make clock-report` on the ECO | met |
| clock-pin slew at tt, 150 ps | 134.6 ps worst | signoff-21 clocks | met |
| port registers near the mean clock arrival | met in every mode | signoff-21 clocks | met |
| wake request to first accepted sample, at most 6 core cycles | 4 cycles at 10 sleep-clock phases | `make check-wake` on the patched RTL | met |
| 20 stops and restarts of core and APB clocks, bit-exact | bit-exact | bench run `stops` | met |
| minimum pulse width at every gated clock | met | signoff-21 slack, hand-off clock-stop reports | met |
| capture to peak, at most 5,999 core cycles | 5,199 | bench, `FIGURE capture_cycles` | met |
| detection threshold: boundary, strobes, resets | every run passes on the patched RTL and fails on release 1.1's | bench of `signoff/barrow_acq_eco.toml`, again in release 1.3's | met |
| snapshots sent again after `rst_apb_n`, trim after `rst_sleep_n`, also with the core clock stopped; `ID` version 3 | every run passes on the patched RTL; each new check that release 1.2 can fail fails there, and both planted faults are caught | bench of `signoff/barrow_acq_eco2.toml` | met |
| static IR drop 2% per rail, 4 mW per SRAM | 0.165%, fed at the met5 stripe ends | signoff-21 ir | met |
| 3:2 outline at 45% starting utilization | core 2,247.56 x 1,496.00 µm (1.502), 45.0%, release 1.1's | floorplan of final-11, kept by the ECO | met |
| die area at most 3,460,000 µm² | 3,458,600 µm² | signoff-21 goals | met |
| about 37,000 cells | 36,308 synthesized | signoff-21 size | met |
| nine SRAM macros as planned; four to seven lanes, one macro each, accepted | eight (`LANES` = 5 by the sizing rule) | `runs/sizing.rst` | met (within the accepted range) |
| signals on met1 to met4, power on met4 and met5 | as required | signoff-21 routing | met |
| no global-route overflow before detailed routing | release 1.1's route: 0 edges at the release's seed, 2 on seed 5 of nine; release 1.3's incremental routes: 0 (gated); release 1.2's: 1 edge over by one track | final-11, `runs/route-trials-13.rst`, eco-1, eco-2 | met at releases 1.1 and 1.3; seed 5 and release 1.2's edge open |
| ECO: no start cell moved, pins and outline kept | 0 moved, 18 removed (listed), 42 added, 0 resized, 219 nets rerouted | signoff-21 frozen, against eco-1 | met |
| equivalence of the ECO's netlist to the patched RTL | proved | the equivalence checker in `make eco2-signoff`; signoff-21 equiv and rtl | met |
| DRC, LVS, antennas | clean, the nets into the SRAMs included | signoff-21 | met |
| slew, capacitance, fanout, port buffers | clean | signoff-21 electrical | met |
| port budgets, drivers and loads | as required | signoff-21 sdc | met |
| coverage 90% of lines and branches | 99.0% lines, 98.9% branches | signoff-21 coverage | met |
| mutants 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff-21 mutants | met |

Release 1.1 (commit e9975c2, run final-11) stays signed off: the sign-off command ended signoff-16 with `SIGNOFF PASS barrow_acq: 29
passed; not applicable: lock, frozen, rebuilt, levels, record`: in the clone
there were no locked files beside the checkout to compare, and `--record`
wrote the figures to `runs/signoff.csv` rather than comparing them.
signoff-17 then applied the release bars to the same layout from the
checkout of the records commit 17aadb4: `SIGNOFF PASS barrow_acq: 31
passed; not applicable: frozen, rebuilt, levels`.

How the overflow closed. The layout tool's global router ends its rounds
against overflow as soon as every edge over the adjusted capacity still has
free tracks; on the release's placement it stopped after 6 of 100 rounds
with 8 edges over, and the detailed router then laid more wires across
those edges than the global router had counted. OpenROAD's global router,
with the same placement and layer adjustments, goes on until none is left.
The route stage now routes the clock nets in detail first on its own global
route and keeps only their wires, and OpenROAD's global router routes the
signal nets around them; the overflow gate judges that route, and detailed
routing follows its guides (`flow/route.tcl`, `flow/guides.tcl`,
`tools/README.rst`). Routed in one go, the clock trunks detoured and the core
clock missed 3.5 ns at ss by 32 ps, which routing the clock first mended. A
dozen signal nets detour 0.8 to 1.5 mm round the gaps, mostly ones that ran
in the pin rings, so the ECO now sizes up the drivers of loads slower than
0.6 ns at ss and repairs setup a second time on its new routes
(`runs/route-trials-13.rst`). Floorplan, placement and RTL levers tried
over earlier releases did not close it (`runs/route-4.rst` to
`runs/route-trials-12.rst`), and none of them is in this build.

Open and weak points:

- A stale echo (design review row AJ1): if a transfer's receiver has sampled
  a link rise in its first synchronizer stage only when its clock stops, and
  the sender is reset and the receiver's clock starts again between the
  sender's first two edges after that reset, a word can be taken twice and
  the next one acknowledged without being taken. It is present since release
  1.1, shown by a reviewer's simulation of one link, and not mended; the
  proposed mend puts asynchronous clears across every transfer pair. No test
  in the project shows it.
- A write in the first `clk_apb` cycle after `rst_apb_n` rises has no effect
  and is answered without `apb_pslverr` (row AK7), and a status word in
  flight when the core parks is finished only after the wake (row AJ2). Both
  are release 1.1's behaviour; the specification now states the second.
- Release 1.2's ECO stage allows its first incremental route the one gcell
  edge over capacity that it had when it was signed off, so that it rebuilds
  as it was; release 1.3's allows none.
- The ECO legalizers found no free site near some new cells and moved them
  up to 127 µm (release 1.2) and 199 µm (release 1.3); repair held them
  within the limits. Release 1.3's sequencer flag hangs on a clock leaf near
  the APB pins, 400 µm from the status sender, because the nearer leaves
  had no slew headroom, and repair buffered its long nets.

- Seed 5 of nine placer seeds still ends with 2 edges over, in the north
  channel's east arm, after OpenROAD's 100 rounds. The rule of zero edges on
  every seed holds on eight of nine, and only the release's seed was routed
  in detail and signed off. The item stays in `signoff/pending`.
- The detours cost setup. On the ECO's own extraction the worst path, lane
  1's product, runs through a net that detours round the east pin ring and
  needed a second repair round; in sign-off the worst path is the filter's
  (`u_mf.duo_re_q[6][11]`, as on final-10), at +0.210 ns against +0.233 ns.
  Why OpenROAD counts the pin rings fuller than the layout tool does was not
  traced.
- The core clock's insertion meets at ss with 47 ps to spare in releases 1.2
  and 1.3 (51 ps in release 1.1). The margin is
  thin, and other placer seeds put the deepest tree later (`runs/cts-6.rst`,
  `runs/route-trials-12.rst`).

The eight macros lie within the requirements' accepted four to seven lanes,
and the locked 74,000 cells is the size ceiling (`doc/plan.rst`).

There is no hierarchy, so no flat timing across levels is needed. SRAM
timing rests on the typical-only view, derated at each corner, and is an
estimate. The equivalence checker proves both the placed and the routed
netlist equal to the RTL in functional mode; scan shift is covered by
`make check-scan` instead.

RTL freeze: the RTL of commit 9b0dbe4 was frozen. Since then it changed for
reports and reviews only: the history gates fold in the sleep stop (design
review T2), the filter's window gate does too and each lane takes a sleep
gate of its own (the insertion miss of release 1.0, `runs/cts-5.rst`), and the lanes' products, the filter's pairs and the sleep
unit's slope table are assigned element by element so that the sign-off's
register comparison pairs them.

## Releases

Release 1.3 is the ECO's layout (run eco-2) that `make signoff` builds from
commit 5cbaab1 or later: release 1.2's layout rebuilt as before, and the ECO
of `eco/status` on it. Its hand-off views and reports are in
`build/eco2/views_out`, and `doc/integration.rst` describes what changed for
the host after an APB or a sleep reset. The release build is `make signoff`
from a clean checkout, then
`signoff run signoff/barrow_acq_eco2.toml -j 8 --release`.

Release 1.2 is the ECO's layout (run eco-1) that `make signoff` builds from
commit b783160 or later: release 1.1's layout rebuilt from its unchanged
RTL, and the ECO of `eco/` on it. Its hand-off views and reports are in
`build/eco/views_out`, and `doc/integration.rst` describes the new field.
The release build is `make signoff` from a clean checkout, then
`signoff run signoff/barrow_acq_eco.toml -j 8 --release`.

Release 1.1 is commit e9975c2 and the layout that `make signoff` builds from
it (run final-11, `runs/release-1.1.rst`). Later commits change only
records and documents. Earlier builds of release 1.1 were commits 74a0647,
434d44e and 20d1468, and release 1.0 was commit ae5da4a
(`runs/release-1.0.rst`); none of them was signed off, since global route
left edges over capacity and each was routed past them. The release build
is `make signoff` from a clean checkout, then `make check` and
`signoff run signoff/barrow_acq.toml -j 8 --release`.

## Documents

- `doc/plan.rst`: the plan, with the schedule, clocking, port budgets,
  floorplan and power grid, and the derivation of the main sizes.
- `doc/interface.rst`: every port, register, reset and transfer rule, and
  the search arithmetic to the bit; the bench and the model are written
  from it.
- `doc/eco.rst`: how release 1.2's threshold and release 1.3's resends are
  made as ECOs.
- `doc/design_review.rst`: the review of the plan and what covers each case.
- `doc/integration.rst`: notes for the chip integrator.
- `runs/`: the table of layout runs and a record of each run that decided
  something; `runs/sizing.rst` sets the lane count.

## Building and testing

The machine needs the `signoff` command, the sky130A kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, KLayout, Python 3 with NumPy, `jq`, and the
team's synthesis, layout, simulation and equivalence tools, which `tools/`
names (with their versions in `tools/README.rst`).

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (about 12 minutes), with the benches of releases 1.2 and 1.3 |
| `make` | synthesis through placement into `build/flow` |
| `make final picture views` | routing, GDS, the layout picture and the hand-off views |
| `make handoff-reports views-compare` | reset and clock-stop reports of each mode at ss and ff, and the Liberty models against the layout |
| `make signoff` | the whole flow from a clean checkout, the hand-off reports, the whole sign-off with `--record` and the project's own checks, for release 1.1 and then for the ECOs of releases 1.2 and 1.3 |
| `make eco-source eco-synth eco` | release 1.2's patched copy, its synthesis, and the ECO on release 1.1's final database, in `build/eco` |
| `make eco-signoff` | release 1.2's views, reports, sign-off with `--record`, clock report, floorplan check, own checks and equivalence |
| `make eco2-source eco2-synth eco2 eco2-signoff` | the same for release 1.3, in `build/eco2`, on release 1.2's final database |
| `make clock-report` | skew and insertion of each clock at each corner, with and without the late derate |
| `make checks check` | the project's own checks and the floorplan check |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` |

`make signoff` builds and judges the release from a clean checkout, without
an overflow allowance: global route stops the build if an edge is left over
capacity (`ROUTE_OVERFLOW_ALLOWED` lets a trial run go on, and `make
signoff` unsets it). Release 1.1 was built with `make signoff` in a fresh
clone of e9975c2, followed by `make check` and the release bars:

```
make signoff
make check
signoff run signoff/barrow_acq.toml -j 8 --release
```

The hand-off files are in `build/flow/views_out`, and
`doc/integration.rst` describes them.
