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
36,000 cells, taken from SystemVerilog to GDS and signed off at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

![layout](doc/layout.png)

## Status

Figures come from the whole sign-off run signoff-4 on the layout that the
flow built from commit 9c33cab in a clean checkout (run final-3 in `runs/`),
unless a row names another source. The block is **not signed off**: the
sign-off command passes, but the project's own clock report misses the core
clock's insertion target at ss, and the open items below stand in
`signoff/pending`.

| Target | Measured | Source | State |
| --- | --- | --- | --- |
| 75 MHz core clock, setup at ss in every mode | +0.36 ns (func), +9.2 ns (shift) | signoff-4 slack | met |
| hold in every mode at ss, tt and ff | +0.09 ns worst (ff) | signoff-4 slack | met |
| recovery and removal on every reset, all modes, ss and ff | met, worst removal +0.50 ns | signoff-4 slack | met |
| no multicycle or false path on reset arcs after the synchronizers | 827 pins checked, none excepted | `make check-reset-arcs` | met |
| setup uncertainty 3% of each period, hold 50 ps | as required | signoff-4 sdc | met |
| `clk_core` skew 0.6 ns, insertion 3.5 ns | 0.577 / 5.218 ns at ss; 0.405 / 2.961 at tt; 0.258 / 1.938 at ff | `make clock-report`, final-3 | insertion open at ss |
| `clk_apb` 0.8 / 4.0 ns | 0.013 / 1.385 ns at ss | `make clock-report`, final-3 | met |
| `clk_sleep` 0.8 / 4.0 ns | 0.025 / 2.352 ns at ss | `make clock-report`, final-3 | met |
| port registers near the mean clock arrival | met in every mode (scan clock 0.22 ns at ss) | signoff-4 clocks | met |
| wake request to first accepted sample, at most 6 core cycles | 4 cycles at 10 sleep-clock phases | `make check-wake` | met |
| 20 stops and restarts of core and APB clocks, bit-exact | bit-exact | bench run `stops` | met |
| minimum pulse width at every gated clock | met | signoff-4 slack | met |
| capture to peak, at most 5,999 core cycles | 5,199 | bench, `FIGURE capture_cycles` | met |
| static IR drop 2% per rail, 4 mW per SRAM | 0.19%, fed at the met5 stripe ends | signoff-4 ir | met |
| 3:2 outline at 45% starting utilization | ratio 1.495, 43.8% | floorplan of final-3 | utilization open |
| about 37,000 cells | 36,055 | signoff-4 size | met |
| nine SRAM macros | eight (`LANES` = 5 by the sizing rule) | `runs/sizing.rst` | open |
| signals on met1 to met4, power on met4 and met5 | as required | signoff-4 routing | met |
| no global-route overflow before detailed routing | 8 edges one track over | run route-3 | open |
| DRC, LVS, antennas | clean | signoff-4 | met |
| slew, capacitance, fanout, port buffers | clean | signoff-4 electrical | met |
| port budgets, drivers and loads | as required | signoff-4 sdc | met |
| coverage 90% of lines and branches | 99.0% lines, 98.9% branches | signoff-4 coverage | met |
| mutants 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff-4 mutants | met |

The sign-off command itself ended signoff-4 with `SIGNOFF PASS` (30
checks passed; frozen, rebuilt, levels and record not applicable), and its
figures are recorded in `runs/signoff.csv`. The block is still not signed
off, because the project's clock report fails on the core clock's insertion
delay and global route is not free of overflow.

Open items, each in `signoff/pending`:

- `clk_core` insertion delay at ss, 5.2 ns against 3.5 ns, after three
  attempts; the history registers sit eleven stages of 0.4 to 0.6 ns from the
  port. It meets at tt and ff.
- Global route leaves 8 edges one track over capacity, and the layout is
  routed past them (`ROUTE_OVERFLOW_ALLOWED=10`); detailed routing is clean.
- Starting utilization is 43.8% against 45%: the formula's outline
  overflowed at global route, and the flow grows it by one row step (0.9%).
- The sizing rule gave five lanes and so eight macros, where the
  requirements name nine; the design review's R4 kept that rule.
- The locked planned size of 74,000 cells is twice the requirements' 37,000.

There is no hierarchy, so no flat timing across levels is needed. SRAM
timing rests on the typical-only view, derated at each corner, and is an
estimate. The equivalence checker proves both the placed and the routed
netlist equal to the RTL in functional mode; scan shift is covered by
`make check-scan` instead.

RTL freeze: the RTL of commit 9b0dbe4 is frozen. Later RTL changes need a
reason from a report, a review or a failing test.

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
| `make ci` | the test command that CI runs (about 10 minutes) |
| `make` | synthesis through placement into `build/flow` |
| `make final picture views` | routing, GDS, the layout picture and the hand-off views |
| `make signoff` | the whole flow from a clean checkout, the whole sign-off and the project's own checks |
| `make checks` | the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench's cases under `tests/cases` |
