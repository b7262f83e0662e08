# TEAM TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# COMMAND LINES
# Synthesis runs a script whose words are the output folder, the SRAM view and the RTL files.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# A layout stage runs one Tcl script and stops; the log goes beside the stage's database.
PNR_RUN = $(PNR) -exit -no_splash -threads $(NUM_THREADS) -log
# The layout scripts reach the layout tool's own commands only through this hook file.
export PNR_HOOKS := tools/pnr_hooks.tcl

# PRESENCE
# CI stops early, and plainly, where a team tool is missing from the machine.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# SIMULATION
# A simulation compiles the file list given first and runs the top given second, in four states; an $error
# or a failed assertion ends it with exit 1. Plusargs may follow.
SIM_RUN = $(SIM) sim --threads $(NUM_THREADS) --seed 1 -f $(1) --top $(2)
