include = ["signoff/barrow_acq.limits.toml", "signoff/barrow_acq.common.toml", "signoff/barrow_acq_eco.frozen.toml"]
design = "eco/design.json"
name = "barrow_acq_eco"

# Release 1.2: the detection threshold as a functional ECO on release 1.1's final layout.
[vars]
flow = "build/eco"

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
lef = "build/eco/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ECO GOALS
# From the cones (runs/eco-1.rst): the patch is 84 gates, 32 registers and 9 input buffers, 125 cells.
# Repair may at most double them; no start cell moves; the router may touch at most eight nets a patch cell.

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
