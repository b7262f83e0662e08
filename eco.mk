# LATER RELEASES
# Each release after 1.1 is the release before it with its patches applied to a copy of release 1.1's RTL,
# bench and model. Releases 1.2 and 1.3 are functional ECOs on the final database of the release before
# them. Release 1.4 is a new run of the whole flow on its copy, and the ECO stages are kept for the record.
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.py tests/xfer/*.sv)
CELL_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# RELEASES
# Target prefix, folder, design file, patches in order, start database, layout settings, cell prefix,
# sign-off configuration and its committed [frozen] table.
ECO_RELEASES := eco eco2
eco_DIR := build/eco
eco_DESIGN := eco/design.json
eco_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
eco_START := build/flow/final/barrow_acq.odb
eco_SETTINGS := eco/settings.tcl
eco_PREFIX := eco1_
eco_CONFIG := signoff/barrow_acq_eco.toml
eco_FROZEN := signoff/barrow_acq_eco.frozen.toml

eco2_DIR := build/eco2
eco2_DESIGN := eco/status/design.json
eco2_PATCHES := $(eco_PATCHES) $(wildcard eco/status/*.patch)
eco2_START := build/eco/final/barrow_acq.odb
eco2_SETTINGS := eco/status/settings.tcl
eco2_PREFIX := eco2_
eco2_CONFIG := signoff/barrow_acq_eco2.toml
eco2_FROZEN := signoff/barrow_acq_eco2.frozen.toml

# Folder, design file, patches in order and sign-off configuration of a new run.
RUN_RELEASES := rel14 rel15 rel16
rel14_DIR := build/rel14
rel14_DESIGN := eco/resets/design.json
rel14_PATCHES := $(eco2_PATCHES) $(wildcard eco/resets/*.patch)
rel14_CONFIG := signoff/barrow_acq_rel14.toml

rel15_DIR := build/rel15
rel15_DESIGN := eco/start/design.json
rel15_PATCHES := $(rel14_PATCHES) $(wildcard eco/start/*.patch)
rel15_CONFIG := signoff/barrow_acq_rel15.toml
# Of the placer's seeds 1 to 6 on release 1.5's netlist only seed 4 keeps the core clock within its skew and
# insertion targets (runs/final-13.rst).
rel15_SEED := 4

rel16_DIR := build/rel16
rel16_DESIGN := eco/park/design.json
rel16_PATCHES := $(rel15_PATCHES) $(wildcard eco/park/*.patch)
rel16_CONFIG := signoff/barrow_acq_rel16.toml
# On release 1.6's netlist seeds 1, 2 and 3 meet the core clock's skew and insertion targets and seed 4
# misses them; seed 2 leaves the most margin (runs/final-14.rst).
rel16_SEED := 2
# The clock controller shows the sleep unit its gate and an echo of its run copy in place of the parked level.
rel16_LEVELS := run ready closed echo

# A release's own steps run on its folder in a second make, which must not see these rules.
ifeq ($(filter $(FLOW_DIR),$(foreach release,$(ECO_RELEASES) $(RUN_RELEASES),$($(release)_DIR))),)

define copy_rules
$(1)_FINAL := $$($(1)_DIR)/final/barrow_acq
$(1)_RUN = $$(MAKE) --no-print-directory FLOW_DIR=$$($(1)_DIR) DESIGN=$$($(1)_DESIGN) \
  CHECKS_DIR=$$($(1)_DIR)/checks BENCH_FILES=$$($(1)_DIR)/src/tb/barrow_acq_tb.sv XFER_DIR=$$($(1)_DIR)/src \
  $$(if $$($(1)_SEED),PLACE_SEED=$$($(1)_SEED)) $$(if $$($(1)_LEVELS),SLEEP_LEVELS="$$($(1)_LEVELS)")

.PHONY: $(1)-source $(1)-synth
$(1)-source: $$($(1)_DIR)/src/done
$(1)-synth: $$($(1)_DIR)/synth.v

# PATCHED COPY
$$($(1)_DIR)/source.sum: $$(ECO_SOURCES) $$($(1)_PATCHES) eco.mk FORCE
	$$(stamp)

$$($(1)_DIR)/src/done: $$($(1)_DIR)/source.sum
	rm -rf $$($(1)_DIR)/src
	mkdir -p $$($(1)_DIR)/src/tests
	cp -r rtl tb model $$($(1)_DIR)/src/
	cp -r tests/xfer $$($(1)_DIR)/src/tests/
	for patch in $$($(1)_PATCHES); do patch -p1 -s -d $$($(1)_DIR)/src < $$$$patch || exit 1; done
	touch $$@

# SYNTHESIS
# The patched RTL goes through the release's synthesis script and libraries.
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/src/done FORCE
	@$$($(1)_RUN) synth
endef

define eco_rules
$(1)_MAKE = $$($(1)_RUN) SCAN_DB=$$($(1)_FINAL).odb -o $$($(1)_FINAL).odb -o $$($(1)_FINAL).def

.PHONY: $(1) $(1)-final $(1)-frozen $(1)-signoff
$(1): $$($(1)_FINAL).def

# CONES
# The start layout's netlist against the patched synthesis: which registers change, and the logic they need.
$$($(1)_DIR)/start.sum: $$($(1)_START) FORCE
	$$(stamp)

$$($(1)_DIR)/start.v: $$($(1)_DIR)/start.sum
	FLOW_DIR=$$($(1)_DIR) DB=$$($(1)_START) NETLIST=$$@ $$(PNR_RUN) $$($(1)_DIR)/start_netlist.log flow/write_netlist.tcl \
	  > /dev/null

$$($(1)_DIR)/cones.sum: $$($(1)_DIR)/start.v $$($(1)_DIR)/synth.v scripts/eco_cones.py FORCE
	$$(stamp)

$$($(1)_DIR)/cones.tcl: $$($(1)_DIR)/cones.sum
	python3 scripts/eco_cones.py --lib $$(CELL_SLOW_LIB) --layout $$($(1)_DIR)/start.v --new $$($(1)_DIR)/synth.v \
	  --prefix $$($(1)_PREFIX) --tcl $$@ --report $$($(1)_DIR)/cones.txt

# LAYOUT
$$($(1)_DIR)/layout.sum: $$($(1)_START) $$($(1)_DIR)/cones.tcl eco/layout.tcl $$($(1)_SETTINGS) flow/libraries.tcl \
  flow/scan_chains.tcl $$(CONSTRAINTS) FORCE
	$$(stamp)

$$($(1)_FINAL).odb $$($(1)_FINAL).def &: $$($(1)_DIR)/layout.sum
	@mkdir -p $$($(1)_DIR)/final
	FLOW_DIR=$$($(1)_DIR) START_DB=$$($(1)_START) ECO_SETTINGS=$$($(1)_SETTINGS) \
	  $$(PNR_RUN) $$($(1)_DIR)/layout.log eco/layout.tcl > /dev/null \
	  || (grep -E '^(eco|\[ERROR)' $$($(1)_DIR)/layout.log | tail -20; exit 1)

# The rest of the build runs the release's own steps on the ECO's folder.
$(1)-final: $$($(1)_FINAL).def
	@$$($(1)_MAKE) final picture views

# FROZEN LIST
# The ECO stage writes the [frozen] table that its layout needs, and the committed one must equal it.
$(1)-frozen: $$($(1)_FINAL).def
	@if cmp -s $$($(1)_DIR)/frozen.toml $$($(1)_FROZEN); then \
	  echo "$(1)-frozen: PASS (the committed [frozen] table is the ECO's)"; \
	else diff $$($(1)_DIR)/frozen.toml $$($(1)_FROZEN) | head -20; \
	  echo "$(1)-frozen: FAIL (the ECO removed or added other cells than the committed [frozen] table lists)"; exit 1; fi

# SIGN-OFF
# The ECO's layout goes through every step that release 1.1's goes through: the hand-off views and reports,
# the Liberty comparison, the whole sign-off with its record, the clock report, the floorplan check on the
# final database, every own check on the patched RTL and the ECO's netlist, and the equivalence checker's
# proof of the ECO's routed netlist against the patched RTL.
$(1)-signoff: $(1)-final
	status=0; \
	$$(MAKE) --no-print-directory $(1)-frozen || status=1; \
	$$($(1)_MAKE) handoff-reports views-compare || status=1; \
	signoff run $$($(1)_CONFIG) -j $$(NUM_THREADS) --record || status=1; \
	$$($(1)_MAKE) clock-report || status=1; \
	DB=$$($(1)_FINAL).odb FLOW_DIR=build/flow $$(PNR_RUN) $$($(1)_DIR)/check.log scripts/check_floorplan.tcl > /dev/null \
	  || status=1; grep -E '^(MISS|check:)' $$($(1)_DIR)/check.log || status=1; \
	$$($(1)_MAKE) checks || status=1; \
	$$($(1)_MAKE) equiv EQUIV_DB=$$($(1)_FINAL).odb EQUIV_DIR=$$($(1)_DIR)/equiv || status=1; \
	exit $$$$status
endef

define run_rules
.PHONY: $(1) $(1)-signoff

# Any other target of the flow or the checks on the release's folder, as in make rel14-check-wake.
$(1)-%: $$($(1)_DIR)/src/done FORCE
	@$$($(1)_RUN) $$*

# WHOLE FLOW
# Every stage of the flow, from synthesis to the hand-off views, on the patched copy in its own folder.
$(1): $$($(1)_DIR)/src/done FORCE
	@$$($(1)_RUN) final picture views

# SIGN-OFF
# The same steps as release 1.1's sign-off, with the floorplan check on the placed design, and the
# equivalence checker's proof of the routed netlist against the patched RTL.
$(1)-signoff:
	env -u ROUTE_OVERFLOW_ALLOWED $$(MAKE) --no-print-directory $(1)
	status=0; \
	$$($(1)_RUN) handoff-reports views-compare || status=1; \
	signoff run $$($(1)_CONFIG) -j $$(NUM_THREADS) --record || status=1; \
	$$($(1)_RUN) clock-report || status=1; \
	$$($(1)_RUN) check || status=1; \
	$$($(1)_RUN) checks || status=1; \
	$$($(1)_RUN) equiv EQUIV_DB=$$($(1)_FINAL).odb EQUIV_DIR=$$($(1)_DIR)/equiv || status=1; \
	exit $$$$status
endef

$(foreach release,$(ECO_RELEASES) $(RUN_RELEASES),$(eval $(call copy_rules,$(release))))
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_rules,$(release))))
$(foreach release,$(RUN_RELEASES),$(eval $(call run_rules,$(release))))


endif
