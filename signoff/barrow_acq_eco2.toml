include = ["signoff/barrow_acq.limits.toml", "signoff/barrow_acq.common.toml", "signoff/barrow_acq_eco2.frozen.toml"]
design = "eco/status/design.json"
name = "barrow_acq_eco2"

# Release 1.3: snapshots sent again after an APB reset, as a functional ECO on release 1.2's final layout.
[vars]
flow = "build/eco2"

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
# The ECO's run-time copy of the SRAM's LEF, with an antenna gate area on every input, as release 1.1's.
lef = "build/eco2/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ECO GOALS
# From the cones (runs/eco-2.rst): the patch is 18 gates and 4 registers, 22 cells, which create 22 nets
# and reconnect 37. As in release 1.2, repair may at most double the cells and no start cell moves. The
# router may touch at most five nets for each net that the patch creates or reconnects; release 1.2's
# router touched 3.1.

[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 295

# PLANTED FAULTS
# Each half of the fix taken back out of the patched copy, which the bench must catch.

[[fault]]
name = "status_not_resent"
build = "patch -p1 -s -d build/eco2/src < tests/faults/status_not_resent.patch"
fails = "bench"

[[fault]]
name = "trim_not_resent"
build = "patch -p1 -s -d build/eco2/src < tests/faults/trim_not_resent.patch"
fails = "bench"

# One reset synchronizer of the hand-off netlist untied, which the reset-arc check must find.

[[fault]]
name = "reset_sync_untied"
build = "python3 tests/faults/untie_reset_sync.py build/eco2/views_out/barrow_acq.v build/eco2/views_out/barrow_acq.v"
command = "make check-reset-arcs RESET_ARCS_NETLIST=build/eco2/views_out/barrow_acq.v FLOW_DIR=build/eco2 DESIGN=eco/status/design.json CHECKS_DIR=build/eco2/checks"
says = "check-reset-arcs: FAIL"
needs = ["$flow/views_out/barrow_acq.v"]
