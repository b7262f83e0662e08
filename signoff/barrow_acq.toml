include = ["signoff/barrow_acq.limits.toml", "signoff/barrow_acq.common.toml"]
design = "design.json"

# A run on another build folder: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final/barrow_acq.def"
gds = "$flow/final/barrow_acq.gds"

# RESERVED BITS

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "reserved bits of CONFIG, which the APB carries and the register ignores"

# CROSSINGS
# Up to release 1.3 the parked level is the clock gate's closed state.

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.closed_q"]
reason = "the parked level, which the sleep unit follows through a two-flop synchronizer"

# COMMAND LINK

[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb.u_command.link_q",
  "u_apb.u_command.req_q",
  "u_seq.u_command.ack_q",
  "u_seq.u_command.armed_q",
  "u_seq.u_command.u_link_sync.stage2_q",
]
reason = "request, link, acknowledge, arm and echo levels of the command link, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_command.data_q"]
to = [
  "u_seq.u_command.data_q",
  "u_seq.u_command.ack_q",
  "u_seq.u_command.valid_q",
]
reason = "command word, held while its request is up; the core reads its start bit only while the synchronized request and link are high"

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# The kit's LEF gives the SRAM inputs no gate area, which leaves the nets into them unjudged for antennas.
# The flow's run-time copy gives each input 0.06 um2, as the flow repairs against.
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
needs = ["$flow/placed.odb"]

[[fault]]
patch = "tests/faults/history_gate_open.patch"
command = "make check-history-clock"
says = "check-history-clock: FAIL"

[[fault]]
patch = "tests/faults/capture_turned_out.patch"
build = "make place"
command = "make check"
says = "turns its port-0 corner away from the centre slot"

[[fault]]
patch = "tests/faults/xfer_unarmed.patch"
command = "make check-xfer"
says = "check-xfer: FAIL"
