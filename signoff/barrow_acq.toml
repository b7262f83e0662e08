include = "signoff/barrow_acq.limits.toml"
design = "design.json"

# A run on another build folder: -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final/barrow_acq.def"
gds = "$flow/final/barrow_acq.gds"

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
# The top's grid meets the block at its west and east edges, so each supply is fed at both ends of every
# met5 stripe (written by scripts/feed_points.py from the final DEF), not over the whole stripes.
sources.VGND = [
  ["met5", 13.02, 32.64],
  ["met5", 2264.44, 32.64],
  ["met5", 13.02, 59.84],
  ["met5", 2264.44, 59.84],
  ["met5", 13.02, 87.04],
  ["met5", 2264.44, 87.04],
  ["met5", 13.02, 114.24],
  ["met5", 2264.44, 114.24],
  ["met5", 13.02, 141.44],
  ["met5", 2264.44, 141.44],
  ["met5", 13.02, 168.64],
  ["met5", 2264.44, 168.64],
  ["met5", 13.02, 195.84],
  ["met5", 2264.44, 195.84],
  ["met5", 13.02, 223.04],
  ["met5", 2264.44, 223.04],
  ["met5", 13.02, 250.24],
  ["met5", 2264.44, 250.24],
  ["met5", 13.02, 277.44],
  ["met5", 2264.44, 277.44],
  ["met5", 13.02, 304.64],
  ["met5", 2264.44, 304.64],
  ["met5", 13.02, 331.84],
  ["met5", 2264.44, 331.84],
  ["met5", 13.02, 359.04],
  ["met5", 2264.44, 359.04],
  ["met5", 13.02, 386.24],
  ["met5", 2264.44, 386.24],
  ["met5", 13.02, 413.44],
  ["met5", 2264.44, 413.44],
  ["met5", 13.02, 440.64],
  ["met5", 2264.44, 440.64],
  ["met5", 13.02, 467.84],
  ["met5", 2264.44, 467.84],
  ["met5", 13.02, 495.04],
  ["met5", 2264.44, 495.04],
  ["met5", 13.02, 522.24],
  ["met5", 2264.44, 522.24],
  ["met5", 13.02, 549.44],
  ["met5", 2264.44, 549.44],
  ["met5", 13.02, 576.64],
  ["met5", 2264.44, 576.64],
  ["met5", 13.02, 603.84],
  ["met5", 2264.44, 603.84],
  ["met5", 13.02, 631.04],
  ["met5", 2264.44, 631.04],
  ["met5", 13.02, 658.24],
  ["met5", 2264.44, 658.24],
  ["met5", 13.02, 685.44],
  ["met5", 2264.44, 685.44],
  ["met5", 13.02, 712.64],
  ["met5", 2264.44, 712.64],
  ["met5", 13.02, 739.84],
  ["met5", 2264.44, 739.84],
  ["met5", 13.02, 767.04],
  ["met5", 2264.44, 767.04],
  ["met5", 13.02, 794.24],
  ["met5", 2264.44, 794.24],
  ["met5", 13.02, 821.44],
  ["met5", 2264.44, 821.44],
  ["met5", 13.02, 848.64],
  ["met5", 2264.44, 848.64],
  ["met5", 13.02, 875.84],
  ["met5", 2264.44, 875.84],
  ["met5", 13.02, 903.04],
  ["met5", 2264.44, 903.04],
  ["met5", 13.02, 930.24],
  ["met5", 2264.44, 930.24],
  ["met5", 13.02, 957.44],
  ["met5", 2264.44, 957.44],
  ["met5", 13.02, 984.64],
  ["met5", 2264.44, 984.64],
  ["met5", 13.02, 1011.84],
  ["met5", 2264.44, 1011.84],
  ["met5", 13.02, 1039.04],
  ["met5", 2264.44, 1039.04],
  ["met5", 13.02, 1066.24],
  ["met5", 2264.44, 1066.24],
  ["met5", 13.02, 1093.44],
  ["met5", 2264.44, 1093.44],
  ["met5", 13.02, 1120.64],
  ["met5", 2264.44, 1120.64],
  ["met5", 13.02, 1147.84],
  ["met5", 2264.44, 1147.84],
  ["met5", 13.02, 1175.04],
  ["met5", 2264.44, 1175.04],
  ["met5", 13.02, 1202.24],
  ["met5", 2264.44, 1202.24],
  ["met5", 13.02, 1229.44],
  ["met5", 2264.44, 1229.44],
  ["met5", 13.02, 1256.64],
  ["met5", 2264.44, 1256.64],
  ["met5", 13.02, 1283.84],
  ["met5", 2264.44, 1283.84],
  ["met5", 13.02, 1311.04],
  ["met5", 2264.44, 1311.04],
  ["met5", 13.02, 1338.24],
  ["met5", 2264.44, 1338.24],
  ["met5", 13.02, 1365.44],
  ["met5", 2264.44, 1365.44],
  ["met5", 13.02, 1392.64],
  ["met5", 2264.44, 1392.64],
  ["met5", 13.02, 1419.84],
  ["met5", 2264.44, 1419.84],
  ["met5", 13.02, 1447.04],
  ["met5", 2264.44, 1447.04],
  ["met5", 13.02, 1474.24],
  ["met5", 2264.44, 1474.24],
  ["met5", 13.02, 1501.44],
  ["met5", 2264.44, 1501.44],
]
sources.VPWR = [
  ["met5", 13.02, 46.24],
  ["met5", 2264.44, 46.24],
  ["met5", 13.02, 73.44],
  ["met5", 2264.44, 73.44],
  ["met5", 13.02, 100.64],
  ["met5", 2264.44, 100.64],
  ["met5", 13.02, 127.84],
  ["met5", 2264.44, 127.84],
  ["met5", 13.02, 155.04],
  ["met5", 2264.44, 155.04],
  ["met5", 13.02, 182.24],
  ["met5", 2264.44, 182.24],
  ["met5", 13.02, 209.44],
  ["met5", 2264.44, 209.44],
  ["met5", 13.02, 236.64],
  ["met5", 2264.44, 236.64],
  ["met5", 13.02, 263.84],
  ["met5", 2264.44, 263.84],
  ["met5", 13.02, 291.04],
  ["met5", 2264.44, 291.04],
  ["met5", 13.02, 318.24],
  ["met5", 2264.44, 318.24],
  ["met5", 13.02, 345.44],
  ["met5", 2264.44, 345.44],
  ["met5", 13.02, 372.64],
  ["met5", 2264.44, 372.64],
  ["met5", 13.02, 399.84],
  ["met5", 2264.44, 399.84],
  ["met5", 13.02, 427.04],
  ["met5", 2264.44, 427.04],
  ["met5", 13.02, 454.24],
  ["met5", 2265.24, 454.24],
  ["met5", 13.02, 481.44],
  ["met5", 2265.24, 481.44],
  ["met5", 13.02, 508.64],
  ["met5", 2265.24, 508.64],
  ["met5", 13.02, 535.84],
  ["met5", 2265.24, 535.84],
  ["met5", 13.02, 563.04],
  ["met5", 2265.24, 563.04],
  ["met5", 13.02, 590.24],
  ["met5", 2265.24, 590.24],
  ["met5", 13.02, 617.44],
  ["met5", 2264.44, 617.44],
  ["met5", 13.02, 644.64],
  ["met5", 2264.44, 644.64],
  ["met5", 13.02, 671.84],
  ["met5", 2264.44, 671.84],
  ["met5", 13.02, 699.04],
  ["met5", 2264.44, 699.04],
  ["met5", 13.02, 726.24],
  ["met5", 2264.44, 726.24],
  ["met5", 13.02, 753.44],
  ["met5", 2264.44, 753.44],
  ["met5", 13.02, 780.64],
  ["met5", 2264.44, 780.64],
  ["met5", 13.02, 807.84],
  ["met5", 2264.44, 807.84],
  ["met5", 13.02, 835.04],
  ["met5", 2264.44, 835.04],
  ["met5", 13.02, 862.24],
  ["met5", 2264.44, 862.24],
  ["met5", 13.02, 889.44],
  ["met5", 2264.44, 889.44],
  ["met5", 13.02, 916.64],
  ["met5", 2264.44, 916.64],
  ["met5", 13.02, 943.84],
  ["met5", 2264.44, 943.84],
  ["met5", 13.02, 971.04],
  ["met5", 2264.44, 971.04],
  ["met5", 13.02, 998.24],
  ["met5", 2264.44, 998.24],
  ["met5", 13.02, 1025.44],
  ["met5", 2264.44, 1025.44],
  ["met5", 13.02, 1052.64],
  ["met5", 2265.24, 1052.64],
  ["met5", 13.02, 1079.84],
  ["met5", 2265.24, 1079.84],
  ["met5", 13.02, 1107.04],
  ["met5", 2265.24, 1107.04],
  ["met5", 13.02, 1134.24],
  ["met5", 2264.44, 1134.24],
  ["met5", 13.02, 1161.44],
  ["met5", 2264.44, 1161.44],
  ["met5", 13.02, 1188.64],
  ["met5", 2264.44, 1188.64],
  ["met5", 13.02, 1215.84],
  ["met5", 2264.44, 1215.84],
  ["met5", 13.02, 1243.04],
  ["met5", 2264.44, 1243.04],
  ["met5", 13.02, 1270.24],
  ["met5", 2264.44, 1270.24],
  ["met5", 13.02, 1297.44],
  ["met5", 2264.44, 1297.44],
  ["met5", 13.02, 1324.64],
  ["met5", 2264.44, 1324.64],
  ["met5", 13.02, 1351.84],
  ["met5", 2264.44, 1351.84],
  ["met5", 13.02, 1379.04],
  ["met5", 2264.44, 1379.04],
  ["met5", 13.02, 1406.24],
  ["met5", 2264.44, 1406.24],
  ["met5", 13.02, 1433.44],
  ["met5", 2264.44, 1433.44],
  ["met5", 13.02, 1460.64],
  ["met5", 2264.44, 1460.64],
  ["met5", 13.02, 1487.84],
  ["met5", 2264.44, 1487.84],
  ["met5", 13.02, 1515.04],
  ["met5", 2264.44, 1515.04],
]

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
