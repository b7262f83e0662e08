include = ["signoff/barrow_acq.limits.toml", "signoff/barrow_acq.common.toml"]
design = "eco/resets/design.json"
name = "barrow_acq_rel14"

# Release 1.4: resets, sleep, wake and the command link mended, as a new run of the whole flow.
[vars]
flow = "build/rel14"

[files]
synth = "$flow/synth.v"
def = "$flow/final/barrow_acq.def"
gds = "$flow/final/barrow_acq.gds"

# RESERVED BITS

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]"]
reason = "the reserved bit of CONFIG, which the APB carries and the register ignores"

# CROSSINGS
# In release 1.4 the parked level comes from a register of its own, which the common list does not name.

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.parked_q"]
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
# The run-time copy of the SRAM's LEF, with an antenna gate area on every input, as release 1.1's.
lef = "build/rel14/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# OWN CHECKS
# Each own check must fail on its planted fault, planted in the release's patched copy.

[[fault]]
name = "xprop_gain_reset"
build = "make rel14-source && patch -p1 -s -d build/rel14/src < tests/faults/xprop_gain_reset.patch"
command = "make rel14-check-xprop"
says = "check-xprop: FAIL"

[[fault]]
name = "wake_run_delay"
build = "make rel14-source && patch -p1 -s -d build/rel14/src < tests/faults/wake_run_delay.patch"
command = "make rel14-check-wake"
says = "check-wake: FAIL"

[[fault]]
name = "reset_arc_multicycle"
patch = "tests/faults/reset_arc_multicycle.patch"
build = "make rel14-synth"
command = "make rel14-check-reset-arcs"
says = "check-reset-arcs: FAIL"

[[fault]]
name = "scan_enable_cut"
build = "make FLOW_DIR=build/rel14 DESIGN=eco/resets/design.json CHECKS_DIR=build/rel14/checks build/rel14/checks/scan/placed.v && python3 tests/faults/cut_scan_enable.py build/rel14/checks/scan/placed.v build/rel14/checks/scan/placed.v"
command = "make rel14-check-scan"
says = "check-scan: FAIL"
needs = ["$flow/placed.odb"]

[[fault]]
name = "history_gate_open"
build = "make rel14-source && patch -p1 -s -d build/rel14/src < tests/faults/history_gate_open.patch"
command = "make rel14-check-history-clock"
says = "check-history-clock: FAIL"

[[fault]]
name = "capture_turned_out"
patch = "tests/faults/capture_turned_out.patch"
build = "make rel14-place"
command = "make rel14-check"
says = "turns its port-0 corner away from the centre slot"

[[fault]]
name = "xfer_unarmed"
build = "make rel14-source && patch -p1 -s -d build/rel14/src < tests/faults/xfer_unarmed.patch"
command = "make rel14-check-xfer"
says = "check-xfer: FAIL"

# The release 1.3 mends taken back out, which the bench must catch.

[[fault]]
name = "status_not_resent"
build = "patch -p1 -s -d build/rel14/src < tests/faults/status_not_resent.patch"
fails = "bench"

[[fault]]
name = "trim_not_resent"
build = "patch -p1 -s -d build/rel14/src < tests/faults/trim_not_resent.patch"
fails = "bench"

# One reset synchronizer of the hand-off netlist untied, which the reset-arc check must find.

[[fault]]
name = "reset_sync_untied"
build = "python3 tests/faults/untie_reset_sync.py build/rel14/views_out/barrow_acq.v build/rel14/views_out/barrow_acq.v"
command = "make rel14-check-reset-arcs RESET_ARCS_NETLIST=build/rel14/views_out/barrow_acq.v"
says = "check-reset-arcs: FAIL"
needs = ["$flow/views_out/barrow_acq.v"]

# The APB's answer to START taken from the asynchronous flag of rst_core_n again, which the reset-arc check
# must report as a data use of a reset synchronizer's output.

[[fault]]
name = "flag_as_data"
build = "make rel14-source && patch -p1 -s -d build/rel14/src < tests/faults/flag_as_data.patch"
command = "make rel14-check-reset-arcs"
says = "check-reset-arcs: FAIL"

# The release 1.4 mends taken back out one at a time, which the bench must catch.

[[fault]]
name = "wake_start_gated"
build = "patch -p1 -s -d build/rel14/src < tests/faults/wake_start_gated.patch"
fails = "bench"

[[fault]]
name = "parked_in_reset"
build = "patch -p1 -s -d build/rel14/src < tests/faults/parked_in_reset.patch"
fails = "bench"

[[fault]]
name = "link_flag_ignored"
build = "patch -p1 -s -d build/rel14/src < tests/faults/link_flag_ignored.patch"
fails = "bench"

[[fault]]
name = "apb_ready_in_reset"
build = "patch -p1 -s -d build/rel14/src < tests/faults/apb_ready_in_reset.patch"
fails = "bench"

[[fault]]
name = "partner_flag_unsynced"
build = "patch -p1 -s -d build/rel14/src < tests/faults/partner_flag_unsynced.patch"
fails = "bench"

[[fault]]
name = "config_in_start_word"
build = "patch -p1 -s -d build/rel14/src < tests/faults/config_in_start_word.patch"
fails = "bench"
