CHECKS_DIR := build/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RESET_ARCS_NETLIST ?= $(FLOW_DIR)/synth.v
SCAN_DB ?= $(FLOW_DIR)/placed.odb
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/placed.v
BENCH_FILES ?= tb/barrow_acq_tb.sv
XFER_DIR ?= .

.PHONY: checks check-xprop check-wake check-reset-arcs check-scan
checks: check-xprop check-wake check-reset-arcs check-scan

# VERDICT
# A check passes on exit 0 with a PASS line last. It fails on its own FAIL line, or on any exit or log
# without a verdict, so that a run that cannot start never passes.
define verdict
status=$$?; line=$$(grep -E '^$(1): (PASS|FAIL)' $(2) | tail -1); \
if [ $$status -eq 0 ] && [ "$${line#$(1): PASS}" != "$$line" ]; then echo "$$line"; \
elif [ "$${line#$(1): FAIL}" != "$$line" ]; then echo "$$line"; exit 1; \
else echo "$(1): FAIL (exit $$status without a verdict, see $(2))"; exit 1; fi
endef

# The simulator's command line comes from the tool include.
define need_simulator
@if [ -z '$(value SIM_RUN)' ]; then echo "$(1): FAIL (the tool include defines no SIM_RUN)"; exit 1; fi
endef

# File list of a simulation: the kit's functional cell models, the SRAM model, the design and the bench.
define file_list
@mkdir -p $(dir $(1))
@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS)/primitives.v \
  $(CELL_MODELS)/sky130_fd_sc_hd.v tb/$(SRAM).v $(2) > $(1)
endef

# X PROPAGATION
check-xprop:
	$(call need_simulator,check-xprop)
	$(call file_list,$(CHECKS_DIR)/xprop/files.f,$(RTL_FILES) tests/xprop/xprop_tb.sv)
	@$(call SIM_RUN,$(CHECKS_DIR)/xprop/files.f,xprop_tb) > $(CHECKS_DIR)/xprop/sim.log 2>&1; \
	$(call verdict,check-xprop,$(CHECKS_DIR)/xprop/sim.log)

# WAKE LATENCY
check-wake:
	$(call need_simulator,check-wake)
	$(call file_list,$(CHECKS_DIR)/wake/files.f,$(RTL_FILES) tests/wake/wake_tb.sv)
	@$(call SIM_RUN,$(CHECKS_DIR)/wake/files.f,wake_tb) > $(CHECKS_DIR)/wake/sim.log 2>&1; \
	$(call verdict,check-wake,$(CHECKS_DIR)/wake/sim.log)

# RESET ARCS
# Reads the synthesized netlist unless RESET_ARCS_NETLIST names another. The synchronizers that it finds
# there must be the ones that the RTL instantiates, which elaboration lists with the wrapper kept whole.
RESET_SYNCS := $(CHECKS_DIR)/reset_arcs/synchronizers.txt
$(RESET_SYNCS): $(RTL_FILES) $(DESIGN) $(VIEWS)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib; \
	  read_liberty -lib $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib; \
	  read_slang --blackboxed-module acq_rst_sync $(RTL_FILES) --top $(shell jq -r .top $(DESIGN)); \
	  tee -q -o $@ select -list $(shell jq -r .top $(DESIGN))/t:acq_rst_sync" > $(@D)/synchronizers.log 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/synchronizers.log; exit 1; }

check-reset-arcs: $(filter $(FLOW_DIR)/synth.v,$(RESET_ARCS_NETLIST)) $(VIEWS) $(RESET_SYNCS)
	@mkdir -p $(CHECKS_DIR)/reset_arcs
	@RESET_ARCS_NETLIST=$(RESET_ARCS_NETLIST) RESET_SYNCS=$(RESET_SYNCS) sta -no_init -exit \
	  scripts/check_reset_arcs.tcl > $(CHECKS_DIR)/reset_arcs/report.txt 2>&1; \
	$(call verdict,check-reset-arcs,$(CHECKS_DIR)/reset_arcs/report.txt)

# SCAN SHIFT
# The layout flow writes no Verilog yet, so the placed database is written out here.
$(CHECKS_DIR)/scan/placed.v: $(SCAN_DB)
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(PNR_RUN) $(CHECKS_DIR)/scan/write_netlist.log tests/scan/write_netlist.tcl > /dev/null

# The scan netlist alone, so that a planted fault can cut it in a release's folder before the check reads it.
.PHONY: scan-netlist
scan-netlist: $(SCAN_NETLIST)

check-scan: $(SCAN_NETLIST)
	$(call need_simulator,check-scan)
	$(call file_list,$(CHECKS_DIR)/scan/files.f,$(SCAN_NETLIST) tests/scan/scan_tb.sv)
	@python3 tests/scan/chains.py $(SCAN_NETLIST) > $(CHECKS_DIR)/scan/chains.txt || { \
	  grep '^check-scan: FAIL' $(CHECKS_DIR)/scan/chains.txt || echo "check-scan: FAIL (no chains traced)"; exit 1; }
	@$(call SIM_RUN,$(CHECKS_DIR)/scan/files.f,scan_tb) $$(cat $(CHECKS_DIR)/scan/chains.txt) \
	  > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	$(call verdict,check-scan,$(CHECKS_DIR)/scan/sim.log)

# TRANSFER PAIR
# The transfer sender and receiver under random clock ratios, clock stops and resets on either side, over
# four seeds; every word must arrive whole, once and in order, and none may be acknowledged untaken.
XFER_SEEDS ?= 1 2 3 4
XFER_ROUNDS ?= 400
.PHONY: check-xfer
checks: check-xfer
check-xfer:
	$(call need_simulator,check-xfer)
	@mkdir -p $(CHECKS_DIR)/xfer
	@printf '%s\n' $(addprefix $(XFER_DIR)/,rtl/acq_sync.sv rtl/acq_rst_sync.sv rtl/acq_xfer_tx.sv rtl/acq_xfer_rx.sv \
	  tests/xfer/xfer_tb.sv) > $(CHECKS_DIR)/xfer/files.f
	@for seed in $(XFER_SEEDS); do \
	  ( $(call SIM_RUN,$(CHECKS_DIR)/xfer/files.f,xfer_tb) +seed=$$seed +rounds=$(XFER_ROUNDS) \
	    > $(CHECKS_DIR)/xfer/seed$$seed.log 2>&1; echo $$? > $(CHECKS_DIR)/xfer/seed$$seed.status ) & \
	done; wait; \
	failed=0; \
	for seed in $(XFER_SEEDS); do \
	  status=$$(cat $(CHECKS_DIR)/xfer/seed$$seed.status); \
	  last=$$(grep -E '^XFER (PASS|FAIL)' $(CHECKS_DIR)/xfer/seed$$seed.log | tail -1); \
	  if [ "$$status" != 0 ] || [ "$$last" != "XFER PASS" ]; then \
	    failed=1; echo "seed $$seed: exit $$status, $${last:-no verdict}"; \
	    grep -m 3 '^ERROR' $(CHECKS_DIR)/xfer/seed$$seed.log; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-xfer: PASS (seeds $(XFER_SEEDS), $(XFER_ROUNDS) random rounds each)"; \
	else echo "check-xfer: FAIL"; exit 1; fi

# TOGGLE PAIR
# The two-phase pair of the command link, in the releases whose copy holds it, over the same seeds.
TOGGLE_FILES := $(addprefix $(XFER_DIR)/,rtl/acq_sync.sv rtl/acq_rst_sync.sv rtl/acq_toggle_tx.sv \
  rtl/acq_toggle_rx.sv tests/xfer/toggle_tb.sv)
.PHONY: check-toggle
ifneq ($(wildcard $(XFER_DIR)/rtl/acq_toggle_tx.sv),)
checks: check-toggle
endif
check-toggle:
	$(call need_simulator,check-toggle)
	@mkdir -p $(CHECKS_DIR)/toggle
	@printf '%s\n' $(TOGGLE_FILES) > $(CHECKS_DIR)/toggle/files.f
	@for seed in $(XFER_SEEDS); do \
	  ( $(call SIM_RUN,$(CHECKS_DIR)/toggle/files.f,toggle_tb) +seed=$$seed +rounds=$(XFER_ROUNDS) \
	    > $(CHECKS_DIR)/toggle/seed$$seed.log 2>&1; echo $$? > $(CHECKS_DIR)/toggle/seed$$seed.status ) & \
	done; wait; \
	failed=0; \
	for seed in $(XFER_SEEDS); do \
	  status=$$(cat $(CHECKS_DIR)/toggle/seed$$seed.status); \
	  last=$$(grep -E '^TOGGLE (PASS|FAIL)' $(CHECKS_DIR)/toggle/seed$$seed.log | tail -1); \
	  if [ "$$status" != 0 ] || [ "$$last" != "TOGGLE PASS" ]; then \
	    failed=1; echo "seed $$seed: exit $$status, $${last:-no verdict}"; \
	    grep -m 3 '^ERROR' $(CHECKS_DIR)/toggle/seed$$seed.log; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-toggle: PASS (seeds $(XFER_SEEDS), $(XFER_ROUNDS) random rounds each)"; \
	else echo "check-toggle: FAIL"; exit 1; fi

# HISTORY CLOCK
# One bench run with a sleep and a wake, in which the check bound into every lane counts the history
# clock's pulses against the edges of the sleep-gated core clock at which the history moves.
.PHONY: check-history-clock
checks: check-history-clock
check-history-clock:
	$(call need_simulator,check-history-clock)
	$(call file_list,$(CHECKS_DIR)/history/files.f,$(RTL_FILES) $(BENCH_FILES) tests/history/history_fold_check.sv)
	@$(call SIM_RUN,$(CHECKS_DIR)/history/files.f,barrow_acq_tb) +test=dither +seed=7 \
	  > $(CHECKS_DIR)/history/sim.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CHECKS_DIR)/history/sim.log; then \
	  echo "check-history-clock: PASS (bench run dither)"; \
	else \
	  grep -m 3 -E 'gated clock [0-9]+ pulsed' $(CHECKS_DIR)/history/sim.log; \
	  echo "check-history-clock: FAIL (exit $$status, see $(CHECKS_DIR)/history/sim.log)"; exit 1; \
	fi
