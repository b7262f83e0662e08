include = ["signoff/barrow_acq.limits.toml", "signoff/barrow_acq.common.toml"]
design = "eco/park/design.json"
name = "barrow_acq_rel16"

# Release 1.6: the sleep unit takes the core's park from the gate and an echo of the clock controller's run
# copy, as a new run of the whole flow.
[vars]
flow = "build/rel16"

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
# The clock controller's answer levels are new in release 1.6, and the loop link in release 1.5, so the common
# list names neither.

[[crossing]]
scheme = "synchroniser"
from = ["u_clkctl.shown_q", "u_clkctl.echo_q"]
reason = "the gate as shown to the sleep unit and the run echo, which the sleep unit follows through a two-flop synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb.u_loop.link_q",
  "u_apb.u_loop.req_q",
  "u_seq.u_loop.ack_q",
  "u_seq.u_loop.armed_q",
  "u_seq.u_loop.u_link_sync.stage2_q",
]
reason = "request, link, acknowledge, arm and echo levels of the loop link, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_loop.data_q"]
to = ["u_seq.u_loop.data_q"]
reason = "KI and KP word, held while its request is up"

# COMMAND LINK

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_command.req_q", "u_seq.u_command.ack_q"]
reason = "request and acknowledge levels of the two-phase command link, each taken by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_command.data_q"]
to = ["u_seq.u_command.data_q"]
reason = "START word, held from the request's change until the acknowledge has followed it"

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# The run-time copy of the SRAM's LEF, with an antenna gate area on every input, as release 1.1's.
lef = "build/rel16/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# OWN CHECKS
# Each own check must fail on its planted fault, planted in the release's patched copy.

[[fault]]
name = "xprop_gain_reset"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/xprop_gain_reset.patch"
command = "make rel16-check-xprop"
says = "check-xprop: FAIL"

[[fault]]
name = "wake_run_delay"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/rel15/wake_run_delay.patch"
command = "make rel16-check-wake"
says = "check-wake: FAIL"

[[fault]]
name = "reset_arc_multicycle"
patch = "tests/faults/reset_arc_multicycle.patch"
build = "make rel16-synth"
command = "make rel16-check-reset-arcs"
says = "check-reset-arcs: FAIL"

[[fault]]
name = "scan_enable_cut"
build = "make rel16-scan-netlist && python3 tests/faults/cut_scan_enable.py build/rel16/checks/scan/placed.v build/rel16/checks/scan/placed.v"
command = "make rel16-check-scan"
says = "check-scan: FAIL"
needs = ["$flow/placed.odb"]

[[fault]]
name = "history_gate_open"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/history_gate_open.patch"
command = "make rel16-check-history-clock"
says = "check-history-clock: FAIL"

[[fault]]
name = "capture_turned_out"
patch = "tests/faults/capture_turned_out.patch"
build = "make rel16-place"
command = "make rel16-check"
says = "turns its port-0 corner away from the centre slot"

[[fault]]
name = "xfer_unarmed"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/xfer_unarmed.patch"
command = "make rel16-check-xfer"
says = "check-xfer: FAIL"

# Release 1.3's mend of the status word taken back out, which the bench must catch. Its mend of the trim
# request is not planted: the clock controller's copy of ready now follows a flag of rst_sleep_n too, so the
# FLL's own use of its flag is redundant and taking it out changes nothing.

[[fault]]
name = "status_not_resent"
build = "patch -p1 -s -d build/rel16/src < tests/faults/status_not_resent.patch"
fails = "bench"

# One reset synchronizer of the hand-off netlist untied, which the reset-arc check must find.

[[fault]]
name = "reset_sync_untied"
build = "python3 tests/faults/untie_reset_sync.py build/rel16/views_out/barrow_acq.v build/rel16/views_out/barrow_acq.v"
command = "make rel16-check-reset-arcs RESET_ARCS_NETLIST=build/rel16/views_out/barrow_acq.v"
says = "check-reset-arcs: FAIL"
needs = ["$flow/views_out/barrow_acq.v"]

# The APB's answer to START taken from the asynchronous flag of rst_core_n again, which the reset-arc check
# must report as a data use of a reset synchronizer's output.

[[fault]]
name = "flag_as_data"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/flag_as_data.patch"
command = "make rel16-check-reset-arcs"
says = "check-reset-arcs: FAIL"

# The release 1.4 mends taken back out one at a time, which the bench must catch, the sender's flag on the
# receiver's link synchronizer through the transfer-pair check.

[[fault]]
name = "wake_start_gated"
build = "patch -p1 -s -d build/rel16/src < tests/faults/rel15/wake_start_gated.patch"
fails = "bench"

[[fault]]
name = "link_flag_ignored"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/link_flag_ignored.patch"
command = "make rel16-check-xfer"
says = "check-xfer: FAIL"

[[fault]]
name = "apb_ready_in_reset"
build = "patch -p1 -s -d build/rel16/src < tests/faults/apb_ready_in_reset.patch"
fails = "bench"

[[fault]]
name = "partner_flag_unsynced"
build = "patch -p1 -s -d build/rel16/src < tests/faults/partner_flag_unsynced.patch"
fails = "bench"

[[fault]]
name = "gains_behind_start"
build = "patch -p1 -s -d build/rel16/src < tests/faults/gains_behind_start.patch"
fails = "bench"

# The release 1.5 mends taken back out: the receiver's flag on the sender's arm synchronizer, which the
# transfer-pair check must catch, and a START that waits for KI and KP and the clock controller's copies on
# the core reset, which the wake check must catch.

[[fault]]
name = "arm_flag_ignored_pair"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/arm_flag_ignored.patch"
command = "make rel16-check-xfer"
says = "check-xfer: FAIL"

# The command sender's request level cleared by the wrong reset, which the bench and the pair check of the
# two-phase link must catch.

[[fault]]
name = "request_kept"
build = "patch -p1 -s -d build/rel16/src < tests/faults/request_kept.patch"
fails = "bench"

[[fault]]
name = "request_cleared"
build = "patch -p1 -s -d build/rel16/src < tests/faults/request_cleared.patch"
fails = "bench"

[[fault]]
name = "request_kept_pair"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/request_kept.patch"
command = "make rel16-check-toggle"
says = "check-toggle: FAIL"

[[fault]]
name = "ready_copy_core_reset"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/ready_copy_core_reset.patch"
command = "make rel16-check-wake"
says = "check-wake: FAIL"

[[fault]]
name = "start_behind_gains"
build = "make rel16-source && patch -p1 -s -d build/rel16/src < tests/faults/start_behind_gains.patch"
command = "make rel16-check-wake"
says = "check-wake: FAIL"

# The release 1.6 mends taken back out one at a time, which the bench must catch: a rebuilding sleep unit
# that takes the awake state at once when it does not see the gate closed, one that raises run on such a gate
# while slp_req is high, a closed gate taken for a park without the low run echo (release 1.4's
# parked_in_reset fault, on the new levels), and the gate shown to the sleep unit during the core's reset.

[[fault]]
name = "rebuild_awake"
build = "patch -p1 -s -d build/rel16/src < tests/faults/rel16/rebuild_awake.patch"
fails = "bench"

[[fault]]
name = "park_without_echo"
build = "patch -p1 -s -d build/rel16/src < tests/faults/rel16/park_without_echo.patch"
fails = "bench"

[[fault]]
name = "rebuild_wakes"
build = "patch -p1 -s -d build/rel16/src < tests/faults/rel16/rebuild_wakes.patch"
fails = "bench"

[[fault]]
name = "shown_in_reset"
build = "patch -p1 -s -d build/rel16/src < tests/faults/rel16/shown_in_reset.patch"
fails = "bench"
