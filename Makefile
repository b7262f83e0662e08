NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
DESIGN ?= design.json

include tools/tools.mk

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN))
CONSTRAINTS := $(wildcard constraints/*)
VIEWS := $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib $(FLOW_DIR)/views/$(SRAM).lef

# The SDC derates the SRAM by corner, and the flow times the slow one.
export FLOW_DIR NUM_THREADS
export SIGNOFF_ROLE := slow
export SIGNOFF_CORNER := ss_100C_1v60

.PHONY: all synth floorplan scan place cts global-route flow-ci check sram-derate clean FORCE
all: place

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/groute.odb

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and is rewritten only when they change, so a stage reruns
# on a change of content and never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/views.sum: Makefile $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_REF)/lef/$(SRAM).lef FORCE
	$(stamp)
$(FLOW_DIR)/synth.sum: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(FLOW_DIR)/views.sum FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/synth.v flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb flow/libraries.tcl flow/scan.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/scan.odb flow/libraries.tcl flow/place.tcl flow/density.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/placed.odb flow/libraries.tcl flow/cts.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb flow/libraries.tcl flow/route.tcl $(CONSTRAINTS) FORCE
	$(stamp)

# SRAM VIEWS
# Run-time copies: the Liberty without its 0.04 ns pin limit (set to 0.25 ns), the LEF with an antenna
# gate area on every input pin, so that the flow protects the nets into the SRAMs.
$(VIEWS) &: $(FLOW_DIR)/views.sum
	@mkdir -p $(FLOW_DIR)/views
	sed 's/max_transition *: *0.04 *;/max_transition : 0.25 ;/' $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib \
	  > $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' \
	  $(SRAM_REF)/lef/$(SRAM).lef > $(FLOW_DIR)/views/$(SRAM).lef

# STAGES
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sum $(VIEWS)
	$(SYNTH_RUN) $(FLOW_DIR) $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib $(RTL_FILES) > $(FLOW_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/synth.log; exit 1)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum $(VIEWS)
	$(PNR_RUN) $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum
	$(PNR_RUN) $(FLOW_DIR)/scan.log flow/scan.tcl > /dev/null

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.sum
	$(PNR_RUN) $(FLOW_DIR)/place.log flow/place.tcl > /dev/null

# The clock tree and global route are first drafts: they time the slow corner only, and hold is not repaired.
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(PNR_RUN) $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/route.sum
	$(PNR_RUN) $(FLOW_DIR)/route.log flow/route.tcl > /dev/null

# CHECKS
# The floorplan check reads the placed design, or the database named by DB.
check: $(FLOW_DIR)/placed.odb
	$(PNR_RUN) $(FLOW_DIR)/check.log scripts/check_floorplan.tcl > /dev/null

# Slow/typical and fast/typical delay ratios of the kit's cells, from which the SDC derates the SRAM view
sram-derate:
	@mkdir -p $(FLOW_DIR)
	WORK=$(FLOW_DIR) sta -no_init -exit scripts/sram_derate.tcl | tail -2

# Each mode's constraints are read on the placed design. A name that matches nothing is only a warning
# there, so the log is searched for it.
MODES := func shift sleep
flow-ci: $(FLOW_DIR)/placed.odb
	for mode in $(MODES); do \
	  MODE=$$mode $(PNR_RUN) $(FLOW_DIR)/ci_$$mode.log flow/ci.tcl > /dev/null || exit 1; \
	  ! grep -E "STA-03(66|67|68)|not found" $(FLOW_DIR)/ci_$$mode.log || { echo "$$mode: a constraint matches nothing"; exit 1; }; \
	done

clean:
	rm -rf $(FLOW_DIR)
