kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_sleep"
modes = ["func", "sleep"]
period_ns = 30517.578
uncertainty_ns = [0.05, 915.527]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "slp_*"
modes = ["func", "sleep"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_capture_cycles"
max = 5999

[[goal]]
figure = "die_area_um2"
max = 3460000
