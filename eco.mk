# RELEASE 1.2 ECO
# Release 1.2 is release 1.1 with the patches under eco/ applied to a copy of its RTL, bench and model, and
# a functional ECO on release 1.1's final database.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.py)
ECO_START := build/flow/final/barrow_acq.odb
ECO_FINAL := $(ECO_DIR)/final/barrow_acq
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks \
  BENCH_FILES=$(ECO_SRC)/tb/barrow_acq_tb.sv SCAN_DB=$(ECO_FINAL).odb -o $(ECO_FINAL).odb -o $(ECO_FINAL).def
CELL_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The release's own steps run on the ECO's folder in a second make, which must not see these rules.
ifneq ($(FLOW_DIR),$(ECO_DIR))
.PHONY: eco-source eco-synth eco eco-final eco-frozen eco-signoff
eco-source: $(ECO_SRC)/done
eco-synth: $(ECO_DIR)/synth.v
eco: $(ECO_FINAL).def

# PATCHED COPY
$(ECO_DIR)/source.sum: $(ECO_SOURCES) $(ECO_PATCHES) eco.mk FORCE
	$(stamp)

$(ECO_SRC)/done: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The patched RTL goes through the release's synthesis script and libraries.
$(ECO_DIR)/synth.v: $(ECO_SRC)/done FORCE
	@$(ECO_MAKE) synth

# CONES
# The release's final netlist against the patched synthesis: which registers change, and the logic they need.
$(ECO_DIR)/start.sum: $(ECO_START) FORCE
	$(stamp)

$(ECO_DIR)/start.v: $(ECO_DIR)/start.sum
	FLOW_DIR=$(ECO_DIR) DB=$(ECO_START) NETLIST=$@ $(PNR_RUN) $(ECO_DIR)/start_netlist.log flow/write_netlist.tcl > /dev/null

$(ECO_DIR)/cones.sum: $(ECO_DIR)/start.v $(ECO_DIR)/synth.v scripts/eco_cones.py FORCE
	$(stamp)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.sum
	python3 scripts/eco_cones.py --lib $(CELL_SLOW_LIB) --layout $(ECO_DIR)/start.v --new $(ECO_DIR)/synth.v \
	  --tcl $@ --report $(ECO_DIR)/cones.txt

# LAYOUT
$(ECO_DIR)/layout.sum: $(ECO_START) $(ECO_DIR)/cones.tcl eco/layout.tcl flow/libraries.tcl flow/scan_chains.tcl \
  $(CONSTRAINTS) FORCE
	$(stamp)

$(ECO_FINAL).odb $(ECO_FINAL).def &: $(ECO_DIR)/layout.sum
	@mkdir -p $(ECO_DIR)/final
	FLOW_DIR=$(ECO_DIR) START_DB=$(ECO_START) $(PNR_RUN) $(ECO_DIR)/layout.log eco/layout.tcl > /dev/null \
	  || (grep -E '^(eco|\[ERROR)' $(ECO_DIR)/layout.log | tail -20; exit 1)

# The rest of release 1.2's build runs the release's own steps on the ECO's folder.
eco-final: $(ECO_FINAL).def
	@$(ECO_MAKE) final picture views

# FROZEN LIST
# The ECO stage writes the [frozen] table that its layout needs, and the committed one must equal it.
eco-frozen: $(ECO_FINAL).def
	@if cmp -s $(ECO_DIR)/frozen.toml signoff/barrow_acq_eco.frozen.toml; then \
	  echo "eco-frozen: PASS (the committed [frozen] table is the ECO's)"; \
	else diff $(ECO_DIR)/frozen.toml signoff/barrow_acq_eco.frozen.toml | head -20; \
	  echo "eco-frozen: FAIL (the ECO removed or added other cells than the committed [frozen] table lists)"; exit 1; fi

# SIGN-OFF OF RELEASE 1.2
# The ECO's layout goes through every step that release 1.1's goes through: the hand-off views and reports,
# the Liberty comparison, the whole sign-off with its record, the clock report, the floorplan check on the
# final database, every own check on the patched RTL and the ECO's netlist, and the equivalence checker's
# proof of the ECO's routed netlist against the patched RTL.
eco-signoff: eco-final
	status=0; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	$(ECO_MAKE) handoff-reports views-compare || status=1; \
	signoff run signoff/barrow_acq_eco.toml -j $(NUM_THREADS) --record || status=1; \
	$(ECO_MAKE) clock-report || status=1; \
	DB=$(ECO_FINAL).odb FLOW_DIR=build/flow $(PNR_RUN) $(ECO_DIR)/check.log scripts/check_floorplan.tcl > /dev/null \
	  || status=1; grep -E '^(MISS|check:)' $(ECO_DIR)/check.log || status=1; \
	$(ECO_MAKE) checks || status=1; \
	$(ECO_MAKE) equiv EQUIV_DB=$(ECO_FINAL).odb EQUIV_DIR=$(ECO_DIR)/equiv || status=1; \
	exit $$status

endif
