NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
DESIGN ?= design.json

include tools/tools.mk

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN))
CONSTRAINTS := $(wildcard constraints/*)
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
VIEWS := $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C_fast.lib \
  $(FLOW_DIR)/views/$(SRAM).lef $(FLOW_DIR)/views/sky130_fd_sc_hd.lef
FINAL := $(FLOW_DIR)/final/barrow_acq

# The SDC derates the SRAM by corner, and the flow times the slow one.
export FLOW_DIR NUM_THREADS
export SIGNOFF_ROLE := slow
export SIGNOFF_CORNER := ss_100C_1v60

.PHONY: all synth floorplan scan place cts global-route route final picture views clock-report flow-ci check \
  sram-derate clean FORCE
all: place

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/route.guide
route: $(FLOW_DIR)/routed.odb
final: $(FINAL).def $(FINAL).gds
picture: $(FINAL).png
views: $(FLOW_DIR)/views_out/done

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and is rewritten only when they change, so a stage reruns
# on a change of content and never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/views.sum: Makefile $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_REF)/lef/$(SRAM).lef $(CELL_LEF) FORCE
	$(stamp)
$(FLOW_DIR)/synth.sum: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(FLOW_DIR)/views.sum FORCE
	$(stamp)
$(FLOW_DIR)/floorplan.sum: $(FLOW_DIR)/synth.v flow/libraries.tcl flow/floorplan.tcl flow/pdn.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.odb flow/libraries.tcl flow/scan.tcl flow/scan_chains.tcl $(CONSTRAINTS) FORCE
	$(stamp)
# The placer's seed is an input of placement, so that a run at another seed places again.
$(FLOW_DIR)/place_seed.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(or $(PLACE_SEED),1)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/place_seed.txt flow/libraries.tcl flow/place.tcl flow/scan_chains.tcl \
  flow/density.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/placed.odb flow/libraries.tcl flow/cts.tcl flow/clock_trim.tcl flow/clock_spread.tcl flow/clock_path.tcl flow/test_clock.tcl tools/pnr_hooks.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.odb flow/libraries.tcl flow/route.tcl flow/route_layers.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/guides.sum: $(FLOW_DIR)/groute.def flow/guides.tcl flow/route_layers.tcl $(FLOW_DIR)/views.sum FORCE
	$(stamp)
$(FLOW_DIR)/detail.sum: $(FLOW_DIR)/groute.odb $(FLOW_DIR)/route.guide flow/libraries.tcl flow/detail_route.tcl \
  flow/route_layers.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/routed.odb flow/libraries.tcl flow/eco.tcl flow/slow_loads.tcl flow/clock_leaves.tcl flow/test_clock.tcl $(CONSTRAINTS) FORCE
	$(stamp)
$(FLOW_DIR)/stream.sum: $(FINAL).def $(FLOW_DIR)/final/antenna.rpt flow/stream.py $(FLOW_DIR)/views.sum FORCE
	$(stamp)
$(FLOW_DIR)/views_out.sum: $(FINAL).odb $(FINAL).gds flow/libraries.tcl flow/views.tcl $(CONSTRAINTS) FORCE
	$(stamp)

# RUN-TIME VIEWS
# Run-time copies: the Liberty without its 0.04 ns pin limit (set to 0.25 ns), the LEF with an antenna
# gate area on every input pin, so that the flow protects the nets into the SRAMs. The kit's cell LEF gives
# the antenna diode a gate area too, which sign-off's copy of the cells does not: a diode then seemed to
# dilute a net's ratio where sign-off found it still over, so the copy takes that area off.
$(VIEWS) &: $(FLOW_DIR)/views.sum
	@mkdir -p $(FLOW_DIR)/views
	sed 's/max_transition *: *0.04 *;/max_transition : 0.25 ;/' $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib \
	  > $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
	sed 's/^library *(\([A-Za-z0-9_]*\))/library (\1_fast)/' $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib \
	  > $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C_fast.lib
	awk '/DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }' \
	  $(SRAM_REF)/lef/$(SRAM).lef > $(FLOW_DIR)/views/$(SRAM).lef
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2/ { diode = 0 } \
	  diode && /ANTENNAGATEAREA/ { next } { print }' $(CELL_LEF) > $(FLOW_DIR)/views/sky130_fd_sc_hd.lef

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

# From the clock tree on, setup is timed at the slow corner and hold at the fast one (flow/libraries.tcl).
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum
	$(PNR_RUN) $(FLOW_DIR)/cts.log flow/cts.tcl > /dev/null

$(FLOW_DIR)/groute.odb $(FLOW_DIR)/groute.def &: $(FLOW_DIR)/route.sum
	$(PNR_RUN) $(FLOW_DIR)/route.log flow/route.tcl > /dev/null

# The guides for detailed routing come from OpenROAD's global router (flow/guides.tcl says why).
$(FLOW_DIR)/route.guide: $(FLOW_DIR)/guides.sum
	openroad -exit -no_splash -threads $(NUM_THREADS) flow/guides.tcl > $(FLOW_DIR)/guides.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/guides.log; exit 1)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/detail.sum
	$(PNR_RUN) $(FLOW_DIR)/detail_route.log flow/detail_route.tcl > /dev/null

$(FINAL).odb $(FINAL).def &: $(FLOW_DIR)/eco.sum
	@mkdir -p $(FLOW_DIR)/final
	$(PNR_RUN) $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null

# ANTENNA CHECK
# The open tool checks the antenna rules on the final DEF as sign-off does, and the stream waits for a clean result.
$(FLOW_DIR)/final/antenna.rpt: $(FINAL).def flow/antenna.tcl
	DEF=$(FINAL).def REPORT=$@ openroad -exit -no_splash -threads $(NUM_THREADS) flow/antenna.tcl \
	  > $(FLOW_DIR)/antenna.log 2>&1 || (tail -20 $(FLOW_DIR)/antenna.log; exit 1)

# STREAM
# A run-time copy of the platform's layer table sits beside the DEF, with its LEF paths counted from there
# and the fill of met1 sent to met5's fill layer.
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
$(FINAL).gds: $(FLOW_DIR)/stream.sum
	sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef</lef-files><lef-files>$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef</lef-files><lef-files>../views/$(SRAM).lef</lef-files>|' \
	  -e "s|'met1.FILL : [0-9/]*'|'met1.FILL : 72/28'|" $(PLATFORM)/sky130hd.lyt > $(FLOW_DIR)/final/sky130hd.lyt
	klayout -zz -rd def_file=$(FINAL).def -rd lyt=$(FLOW_DIR)/final/sky130hd.lyt -rd out=$@ \
	  -rd cells="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_REF)/gds/$(SRAM).gds" \
	  -r flow/stream.py > $(FLOW_DIR)/stream.log 2>&1 || (tail -20 $(FLOW_DIR)/stream.log; exit 1)

# PICTURE
$(FINAL).png: $(FINAL).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def PNG=$@ openroad -exit -no_splash -threads $(NUM_THREADS) \
	  flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	@test -s $@

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session of its own. The constraints for the Liberty are a run-time
# copy without set_driving_cell, whose slow-corner cell would count into every arc.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
$(FLOW_DIR)/views_out/done: $(FLOW_DIR)/views_out.sum
	@mkdir -p $(FLOW_DIR)/views_out/constraints
	cp constraints/* $(FLOW_DIR)/views_out/constraints/
	sed -i '/set_driving_cell/d' $(FLOW_DIR)/views_out/constraints/common.tcl
	cp $(FINAL).gds $(FLOW_DIR)/views_out/barrow_acq.gds
	for corner in $(CORNERS); do \
	  SIGNOFF_CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	for mode in $(MODES); do \
	  VIEW_MODE=$$mode SIGNOFF_CORNER=ss_100C_1v60 $(PNR_RUN) $(FLOW_DIR)/views_$$mode.log flow/views.tcl \
	    > /dev/null || exit 1; \
	done
	cd $(FLOW_DIR)/views_out && for file in barrow_acq.gds barrow_acq.lef barrow_acq.v \
	  $(foreach c,$(CORNERS),barrow_acq_$(c).lib barrow_acq_$(c).spef) $(foreach m,$(MODES),barrow_acq_$(m).sdc); do \
	  test -s $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	for mode in $(MODES); do \
	  ! grep -v '^[[:space:]]*#' $(FLOW_DIR)/views_out/barrow_acq_$$mode.sdc | grep -n -E $(SDC_FOREIGN) \
	    || { echo "views: barrow_acq_$$mode.sdc reads or names a file of the build machine"; exit 1; }; \
	done
	touch $@

# A mode's SDC must stand alone at the top: no command that reads a file, and no path of this machine.
SDC_FOREIGN := '(^|[[;[:space:]])(source|read_[a-z_]+|open|exec|load|package|file)[[:space:]]|/opt/|/home/|/tmp/|/var/|/work/|PDK_ROOT|FLOW_DIR|::env|build/'

# CLOCK REPORT
# Skew and insertion delay of each functional clock at each corner, on the final layout; TARGETS may override
# the limits, as in TARGETS="clk_core 0.01 3.5".
clock-report: $(FINAL).def
	@failed=0; for corner in $(CORNERS); do \
	  SIGNOFF_CORNER=$$corner DEF=$(FINAL).def openroad -exit -no_splash -threads $(NUM_THREADS) \
	    scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(clock|utilization|FAIL)' $(FLOW_DIR)/clock_report_$$corner.log; \
	  grep -q '^clock report: pass' $(FLOW_DIR)/clock_report_$$corner.log || failed=1; \
	done; exit $$failed

# CHECKS
# The floorplan check reads the placed design, or the database named by DB.
check: $(FLOW_DIR)/placed.odb
	@$(PNR_RUN) $(FLOW_DIR)/check.log scripts/check_floorplan.tcl > /dev/null; status=$$?; \
	grep -E '^(MISS|check:)' $(FLOW_DIR)/check.log; exit $$status

# Slow/typical and fast/typical delay ratios of the kit's cells, from which the SDC derates the SRAM view
sram-derate:
	@mkdir -p $(FLOW_DIR)
	WORK=$(FLOW_DIR) sta -no_init -exit scripts/sram_derate.tcl | tail -2

MODES := func shift sleep

# Each mode's constraints are read on the placed design. A name that matches nothing is only a warning
# there, so the log is searched for it.
flow-ci: $(FLOW_DIR)/placed.odb
	for mode in $(MODES); do \
	  MODE=$$mode $(PNR_RUN) $(FLOW_DIR)/ci_$$mode.log flow/ci.tcl > /dev/null || exit 1; \
	  ! grep -E "STA-03(66|67|68)|not found" $(FLOW_DIR)/ci_$$mode.log || { echo "$$mode: a constraint matches nothing"; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(FLOW_DIR)

include checks.mk
include tools/equiv.mk
include signoff.mk
include handoff.mk
