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
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# REGISTER NAMES
# The lanes' product pipeline is a two-dimensional array, which the RTL reader flattens and synthesis keeps
# by row and column, so the register-by-register comparison with the RTL finds no partner for it once the
# layout has renamed its output nets. The equivalence checker proves the routed netlist equal to the RTL.

[[retimed]]
registers = ["u_lane*.u_logic.prod_re_q", "u_lane*.u_logic.prod_im_q"]
reason = "two-dimensional pipeline registers whose names differ between the RTL reader and synthesis; the routed netlist is proved equal to the RTL by the equivalence checker"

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

[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb.u_command.link_q",
  "u_apb.u_command.req_q",
  "u_apb.u_slope.link_q",
  "u_apb.u_slope.req_q",
  "u_apb.u_snapshot.ack_q",
  "u_apb.u_snapshot.armed_q",
  "u_apb.u_snapshot.u_link_sync.stage2_q",
  "u_apb.u_status.ack_q",
  "u_apb.u_status.armed_q",
  "u_apb.u_status.u_link_sync.stage2_q",
  "u_fll.u_reload.ack_q",
  "u_fll.u_reload.armed_q",
  "u_fll.u_reload.u_link_sync.stage2_q",
  "u_fll.u_trim.link_q",
  "u_fll.u_trim.req_q",
  "u_seq.u_command.ack_q",
  "u_seq.u_command.armed_q",
  "u_seq.u_command.u_link_sync.stage2_q",
  "u_seq.u_status.link_q",
  "u_seq.u_status.req_q",
  "u_sleep.u_reload.link_q",
  "u_sleep.u_reload.req_q",
  "u_sleep.u_slope.ack_q",
  "u_sleep.u_slope.armed_q",
  "u_sleep.u_slope.u_link_sync.stage2_q",
  "u_sleep.u_snapshot.link_q",
  "u_sleep.u_snapshot.req_q",
  "u_sleep.u_trim.ack_q",
  "u_sleep.u_trim.armed_q",
  "u_sleep.u_trim.u_link_sync.stage2_q",
]
reason = "request, link, acknowledge, arm and echo levels of the transfer pairs, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.closed_q", "u_sleep.run_q", "u_sleep.ready_q"]
reason = "the parked, run and ready levels, which each receiver follows through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_command.data_q"]
to = [
  "u_seq.u_command.data_q",
  "u_seq.u_command.ack_q",
  "u_seq.u_command.valid_q",
]
reason = "command word, held while its request is up; the core reads its start bit only while the synchronized request and link are high"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_status.data_q"]
to = ["u_apb.u_status.data_q"]
reason = "status word, held while its request is up"

[[crossing]]
scheme = "qualified"
from = ["u_fll.u_trim.data_q"]
to = ["u_sleep.u_trim.data_q"]
reason = "trim word, held while its request is up"

[[crossing]]
scheme = "qualified"
from = ["u_sleep.u_reload.data_q"]
to = ["u_fll.u_reload.data_q"]
reason = "reload word, held while its request is up"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slope.data_q"]
to = ["u_sleep.u_slope.data_q"]
reason = "slope word, held while its request is up"

[[crossing]]
scheme = "qualified"
from = ["u_sleep.u_snapshot.data_q"]
to = ["u_apb.u_snapshot.data_q"]
reason = "trim and temperature snapshot, held while its request is up"

# RESERVED BITS

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "reserved bits of CONFIG, which the APB carries and the register ignores"

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# POWER

[power]
mode = "func"
workload = "test=workload,seed=1 +sleep_ns=30517.578"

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
build = "make build/checks/scan/placed.v && python3 tests/faults/cut_scan_enable.py build/checks/scan/placed.v build/checks/scan/placed.v"
command = "make check-scan"
says = "check-scan: FAIL"
needs = ["build/flow/placed.odb"]
