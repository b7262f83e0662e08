include = "signoff/barrow_acq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/barrow_acq.v"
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

# MACROS

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# POWER

[power]
mode = "func"
