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
