include = "signoff/barrow_acq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final/barrow_acq.def"
gds = "build/flow/final/barrow_acq.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SRAM PINS

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the typical-only SRAM view limits these pins to a 0.04 ns slew, which no sky130hd cell meets; they are held to the constraints' limit instead"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after a first placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n", "rst_sleep_n"]
modes = ["func", "sleep"]
reason = "asynchronous resets, each released through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n", "rst_sleep_n"]
modes = ["shift"]
reason = "in test mode the tester drives the resets on clk_scan through the synchronizers' bypass, timed in the shift constraints"

[[timing.port]]
name = "*"
modes = ["sleep"]
output_pct = [0.0, 50.0]

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# POWER

[power]
mode = "func"

# OWN CHECKS
# Each own check must fail on its planted fault.

[[fault]]
patch = "tests/faults/xprop_gain_reset.patch"
command = "make check-xprop"
says = "check-xprop: FAIL"

[[fault]]
patch = "tests/faults/wake_run_delay.patch"
command = "make check-wake"
says = "check-wake: FAIL"

[[fault]]
patch = "tests/faults/reset_arc_multicycle.patch"
build = "make synth"
command = "make check-reset-arcs"
says = "check-reset-arcs: FAIL"

[[fault]]
name = "scan_enable_cut"
build = "make build/checks/scan/placed.v && python3 tests/faults/cut_scan_enable.py build/checks/scan/placed.v build/checks/scan/cut.v"
command = "make check-scan SCAN_NETLIST=build/checks/scan/cut.v"
says = "check-scan: FAIL"
needs = ["build/flow/placed.odb"]
