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

## Status

Release 1.1 is the layout that the flow builds from commit e9975c2 (run
final-11 in `runs/`), and `make signoff` builds and judges it from a clean
checkout. Figures come from the whole sign-off run signoff-16, made by
`make signoff` in a fresh clone of e9975c2, and the clock report and own
checks of the same target, unless a row names another source. The sign-off
command ended `SIGNOFF PASS`, global route left no edge over capacity, and
the clock report and the own checks pass; the release bars pass too
(signoff-17). Release 1.1 is signed off.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| 75 MHz core clock, setup at ss in every mode | +0.210 ns worst | signoff-16 slack | met |
| hold in every mode at ss, tt and ff | +0.102 ns worst | signoff-16 slack | met |
| recovery and removal on every reset, all modes, ss and ff | met | signoff-16 slack, hand-off reset reports | met |
| no multicycle or false path on reset arcs after the synchronizers | 829 pins checked, none excepted | `make check-reset-arcs` | met |
| setup uncertainty 3% of each period, hold 50 ps | as required | signoff-16 sdc | met |
| `clk_core` skew 0.6 ns, insertion 3.5 ns | 0.367 / 3.449 ns at ss (3.285 without derate); 0.239 / 1.934 at tt; 0.166 / 1.290 at ff | `make clock-report` | met |
| `clk_apb` 0.8 / 4.0 ns | 0.061 / 1.801 ns at ss | `make clock-report` | met |
| `clk_sleep` 0.8 / 4.0 ns | 0.020 / 2.177 ns at ss | `make clock-report` | met |
| clock-pin slew at tt, 150 ps | met | signoff-16 clocks | met |
| port registers near the mean clock arrival | met in every mode | signoff-16 clocks | met |
| wake request to first accepted sample, at most 6 core cycles | 4 cycles at 10 sleep-clock phases | `make check-wake` | met |
| 20 stops and restarts of core and APB clocks, bit-exact | bit-exact | bench run `stops` | met |
| minimum pulse width at every gated clock | met | signoff-16 slack, hand-off clock-stop reports | met |
| capture to peak, at most 5,999 core cycles | 5,199 | bench, `FIGURE capture_cycles` | met |
| static IR drop 2% per rail, 4 mW per SRAM | 0.164%, fed at the met5 stripe ends | signoff-16 ir | met |
| 3:2 outline at 45% starting utilization | core 2,247.56 x 1,496.00 µm (1.502), 45.0% | floorplan of final-11 | met |
| die area at most 3,460,000 µm² | 3,458,600 µm² | signoff-16 goals | met |
| about 37,000 cells | 36,051 | signoff-16 size | met |
| nine SRAM macros as planned; four to seven lanes, one macro each, accepted | eight (`LANES` = 5 by the sizing rule) | `runs/sizing.rst` | met (within the accepted range) |
| signals on met1 to met4, power on met4 and met5 | as required | signoff-16 routing | met |
| no global-route overflow before detailed routing | 0 edges at the release's seed; 0 on eight placer seeds of nine, 2 on seed 5 | final-11, `runs/route-trials-13.rst` | met at the release; seed 5 open |
| DRC, LVS, antennas | clean, the nets into the SRAMs included | signoff-16 | met |
| slew, capacitance, fanout, port buffers | clean | signoff-16 electrical | met |
| port budgets, drivers and loads | as required | signoff-16 sdc | met |
| coverage 90% of lines and branches | 99.0% lines, 98.9% branches | signoff-16 coverage | met |
| mutants 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff-16 mutants | met |

The sign-off command ended signoff-16 with `SIGNOFF PASS barrow_acq: 29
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
- The core clock's insertion meets at ss with 51 ps to spare. The margin is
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
| `make ci` | the test command that CI runs (about 12 minutes) |
| `make` | synthesis through placement into `build/flow` |
| `make final picture views` | routing, GDS, the layout picture and the hand-off views |
| `make handoff-reports views-compare` | reset and clock-stop reports of each mode at ss and ff, and the Liberty models against the layout |
| `make signoff` | the whole flow from a clean checkout, the hand-off reports, the whole sign-off with `--record` and the project's own checks |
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
