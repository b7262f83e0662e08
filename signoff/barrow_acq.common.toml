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
reason = "flops become scan flops after the floorplan, are stitched by location after a first placement and again on the placement itself"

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
from = ["u_sleep.run_q", "u_sleep.ready_q"]
reason = "the run and ready levels, which the core follows through two-flop synchronizers"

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

# POWER

[power]
mode = "func"
workload = "test=workload,seed=1 +sleep_ns=30517.578"
# The top's grid meets the block at its west and east edges, so each supply is fed at both ends of every
# met5 stripe (written by scripts/feed_points.py from the final DEF), not over the whole stripes.
sources.VGND = [
  ["met5", 13.02, 27.20],
  ["met5", 2259.84, 27.20],
  ["met5", 13.02, 54.40],
  ["met5", 2259.84, 54.40],
  ["met5", 13.02, 81.60],
  ["met5", 2259.84, 81.60],
  ["met5", 13.02, 108.80],
  ["met5", 2259.84, 108.80],
  ["met5", 13.02, 136.00],
  ["met5", 2259.84, 136.00],
  ["met5", 13.02, 163.20],
  ["met5", 2259.84, 163.20],
  ["met5", 13.02, 190.40],
  ["met5", 2259.84, 190.40],
  ["met5", 13.02, 217.60],
  ["met5", 2259.84, 217.60],
  ["met5", 13.02, 244.80],
  ["met5", 2259.84, 244.80],
  ["met5", 13.02, 272.00],
  ["met5", 2259.84, 272.00],
  ["met5", 13.02, 299.20],
  ["met5", 2259.84, 299.20],
  ["met5", 13.02, 326.40],
  ["met5", 2259.84, 326.40],
  ["met5", 13.02, 353.60],
  ["met5", 2259.84, 353.60],
  ["met5", 13.02, 380.80],
  ["met5", 2259.84, 380.80],
  ["met5", 13.02, 408.00],
  ["met5", 2259.84, 408.00],
  ["met5", 13.02, 435.20],
  ["met5", 2259.84, 435.20],
  ["met5", 13.02, 462.40],
  ["met5", 2259.84, 462.40],
  ["met5", 13.02, 489.60],
  ["met5", 2259.84, 489.60],
  ["met5", 13.02, 516.80],
  ["met5", 2259.84, 516.80],
  ["met5", 13.02, 544.00],
  ["met5", 2259.84, 544.00],
  ["met5", 13.02, 571.20],
  ["met5", 2259.84, 571.20],
  ["met5", 13.02, 598.40],
  ["met5", 2259.84, 598.40],
  ["met5", 13.02, 625.60],
  ["met5", 2259.84, 625.60],
  ["met5", 13.02, 652.80],
  ["met5", 2259.84, 652.80],
  ["met5", 13.02, 680.00],
  ["met5", 2259.84, 680.00],
  ["met5", 13.02, 707.20],
  ["met5", 2259.84, 707.20],
  ["met5", 13.02, 734.40],
  ["met5", 2259.84, 734.40],
  ["met5", 13.02, 761.60],
  ["met5", 2259.84, 761.60],
  ["met5", 13.02, 788.80],
  ["met5", 2259.84, 788.80],
  ["met5", 13.02, 816.00],
  ["met5", 2259.84, 816.00],
  ["met5", 13.02, 843.20],
  ["met5", 2259.84, 843.20],
  ["met5", 13.02, 870.40],
  ["met5", 2259.84, 870.40],
  ["met5", 13.02, 897.60],
  ["met5", 2259.84, 897.60],
  ["met5", 13.02, 924.80],
  ["met5", 2259.84, 924.80],
  ["met5", 13.02, 952.00],
  ["met5", 2259.84, 952.00],
  ["met5", 13.02, 979.20],
  ["met5", 2259.84, 979.20],
  ["met5", 13.02, 1006.40],
  ["met5", 2259.84, 1006.40],
  ["met5", 13.02, 1033.60],
  ["met5", 2259.84, 1033.60],
  ["met5", 13.02, 1060.80],
  ["met5", 2259.84, 1060.80],
  ["met5", 13.02, 1088.00],
  ["met5", 2259.84, 1088.00],
  ["met5", 13.02, 1115.20],
  ["met5", 2259.84, 1115.20],
  ["met5", 13.02, 1142.40],
  ["met5", 2259.84, 1142.40],
  ["met5", 13.02, 1169.60],
  ["met5", 2259.84, 1169.60],
  ["met5", 13.02, 1196.80],
  ["met5", 2259.84, 1196.80],
  ["met5", 13.02, 1224.00],
  ["met5", 2259.84, 1224.00],
  ["met5", 13.02, 1251.20],
  ["met5", 2259.84, 1251.20],
  ["met5", 13.02, 1278.40],
  ["met5", 2259.84, 1278.40],
  ["met5", 13.02, 1305.60],
  ["met5", 2259.84, 1305.60],
  ["met5", 13.02, 1332.80],
  ["met5", 2259.84, 1332.80],
  ["met5", 13.02, 1360.00],
  ["met5", 2259.84, 1360.00],
  ["met5", 13.02, 1387.20],
  ["met5", 2259.84, 1387.20],
  ["met5", 13.02, 1414.40],
  ["met5", 2259.84, 1414.40],
  ["met5", 13.02, 1441.60],
  ["met5", 2259.84, 1441.60],
  ["met5", 13.02, 1468.80],
  ["met5", 2259.84, 1468.80],
  ["met5", 13.02, 1496.00],
  ["met5", 2259.84, 1496.00],
]
sources.VPWR = [
  ["met5", 13.02, 40.80],
  ["met5", 2259.84, 40.80],
  ["met5", 13.02, 68.00],
  ["met5", 2259.84, 68.00],
  ["met5", 13.02, 95.20],
  ["met5", 2259.84, 95.20],
  ["met5", 13.02, 122.40],
  ["met5", 2259.84, 122.40],
  ["met5", 13.02, 149.60],
  ["met5", 2259.84, 149.60],
  ["met5", 13.02, 176.80],
  ["met5", 2259.84, 176.80],
  ["met5", 13.02, 204.00],
  ["met5", 2259.84, 204.00],
  ["met5", 13.02, 231.20],
  ["met5", 2259.84, 231.20],
  ["met5", 13.02, 258.40],
  ["met5", 2259.84, 258.40],
  ["met5", 13.02, 285.60],
  ["met5", 2259.84, 285.60],
  ["met5", 13.02, 312.80],
  ["met5", 2259.84, 312.80],
  ["met5", 13.02, 340.00],
  ["met5", 2259.84, 340.00],
  ["met5", 13.02, 367.20],
  ["met5", 2259.84, 367.20],
  ["met5", 13.02, 394.40],
  ["met5", 2259.84, 394.40],
  ["met5", 13.02, 421.60],
  ["met5", 2259.84, 421.60],
  ["met5", 13.02, 448.80],
  ["met5", 2259.84, 448.80],
  ["met5", 13.02, 476.00],
  ["met5", 2259.84, 476.00],
  ["met5", 13.02, 503.20],
  ["met5", 2259.84, 503.20],
  ["met5", 13.02, 530.40],
  ["met5", 2259.84, 530.40],
  ["met5", 13.02, 557.60],
  ["met5", 2259.84, 557.60],
  ["met5", 13.02, 584.80],
  ["met5", 2259.84, 584.80],
  ["met5", 13.02, 612.00],
  ["met5", 2259.84, 612.00],
  ["met5", 13.02, 639.20],
  ["met5", 2259.84, 639.20],
  ["met5", 13.02, 666.40],
  ["met5", 2259.84, 666.40],
  ["met5", 13.02, 693.60],
  ["met5", 2259.84, 693.60],
  ["met5", 13.02, 720.80],
  ["met5", 2259.84, 720.80],
  ["met5", 13.02, 748.00],
  ["met5", 2259.84, 748.00],
  ["met5", 13.02, 775.20],
  ["met5", 2259.84, 775.20],
  ["met5", 13.02, 802.40],
  ["met5", 2259.84, 802.40],
  ["met5", 13.02, 829.60],
  ["met5", 2259.84, 829.60],
  ["met5", 13.02, 856.80],
  ["met5", 2259.84, 856.80],
  ["met5", 13.02, 884.00],
  ["met5", 2259.84, 884.00],
  ["met5", 13.02, 911.20],
  ["met5", 2259.84, 911.20],
  ["met5", 13.02, 938.40],
  ["met5", 2259.84, 938.40],
  ["met5", 13.02, 965.60],
  ["met5", 2259.84, 965.60],
  ["met5", 13.02, 992.80],
  ["met5", 2259.84, 992.80],
  ["met5", 13.02, 1020.00],
  ["met5", 2259.84, 1020.00],
  ["met5", 13.02, 1047.20],
  ["met5", 2259.84, 1047.20],
  ["met5", 13.02, 1074.40],
  ["met5", 2259.84, 1074.40],
  ["met5", 13.02, 1101.60],
  ["met5", 2259.84, 1101.60],
  ["met5", 13.02, 1128.80],
  ["met5", 2259.84, 1128.80],
  ["met5", 13.02, 1156.00],
  ["met5", 2259.84, 1156.00],
  ["met5", 13.02, 1183.20],
  ["met5", 2259.84, 1183.20],
  ["met5", 13.02, 1210.40],
  ["met5", 2259.84, 1210.40],
  ["met5", 13.02, 1237.60],
  ["met5", 2259.84, 1237.60],
  ["met5", 13.02, 1264.80],
  ["met5", 2259.84, 1264.80],
  ["met5", 13.02, 1292.00],
  ["met5", 2259.84, 1292.00],
  ["met5", 13.02, 1319.20],
  ["met5", 2259.84, 1319.20],
  ["met5", 13.02, 1346.40],
  ["met5", 2259.84, 1346.40],
  ["met5", 13.02, 1373.60],
  ["met5", 2259.84, 1373.60],
  ["met5", 13.02, 1400.80],
  ["met5", 2259.84, 1400.80],
  ["met5", 13.02, 1428.00],
  ["met5", 2259.84, 1428.00],
  ["met5", 13.02, 1455.20],
  ["met5", 2259.84, 1455.20],
  ["met5", 13.02, 1482.40],
  ["met5", 2259.84, 1482.40],
  ["met5", 13.02, 1509.60],
  ["met5", 2259.84, 1509.60],
]
