# EQUIVALENCE OF THE PLACED NETLIST
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 300
# The placed database by default; EQUIV_DB names another, such as the final one.
EQUIV_DB ?= $(FLOW_DIR)/placed.odb
EQUIV_TOP = $(shell jq -r '.top' $(DESIGN))
EQUIV_CLOCKS = $(shell jq -r '.clocks[].port' $(DESIGN))
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_SRAM_LIB := $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib

# The proof covers the functional mode. test_mode is held with scan_en, because it also selects the scan
# clock and bypasses the reset synchronizers.
EQUIV_HELD := scan_en test_mode
EQUIV_SCAN_OUT := scan_out

.PHONY: equiv
equiv: $(EQUIV_DB)
	rm -rf $(EQUIV_DIR)/run
	mkdir -p $(EQUIV_DIR)/run/in

	DB=$(EQUIV_DB) NETLIST=$(EQUIV_DIR)/placed.v $(PNR_RUN) $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null

	$(SYNTH) ref --top $(EQUIV_TOP) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_SRAM_LIB) \
	  --remove-port $(EQUIV_SCAN_OUT) --threads $(NUM_THREADS) --findings $(EQUIV_DIR)/ref_findings.txt \
	  -o $(EQUIV_DIR)/run/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

	sed -e '/^    $(EQUIV_SCAN_OUT),$$/d' -e 's/^ output \(.*\) $(EQUIV_SCAN_OUT);$$/ wire \1 $(EQUIV_SCAN_OUT);/' \
	  $(EQUIV_DIR)/placed.v > $(EQUIV_DIR)/run/in/net.v
	! grep -q '^ output .* $(EQUIV_SCAN_OUT);' $(EQUIV_DIR)/run/in/net.v || { echo "equiv: $(EQUIV_SCAN_OUT) is still a port"; exit 1; }

	TOP='$(EQUIV_TOP)' CLOCKS='$(EQUIV_CLOCKS)' HELD='$(EQUIV_HELD)' WALL_S=$(EQUIV_WALL_S) \
	  THREADS=$(NUM_THREADS) LIBRARIES='$(realpath $(EQUIV_CELL_LIB) $(EQUIV_SRAM_LIB))' \
	  tools/equiv_job.sh > $(EQUIV_DIR)/run/job.yaml

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the resolved folder.
# Exit 1 is a difference, and 2 an undecided proof, which fails as well.
	cd "$$(realpath $(EQUIV_DIR)/run)" && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "equiv: eqcheck exit $$status, see $(EQUIV_DIR)/run"; exit 1; }; }
