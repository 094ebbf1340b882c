# ============================================================================
# bscan.mk : BSDL check and board test runs
# ============================================================================

BSDL          := doc/monsaraz.bsd
BSDL_TAP      := rtl/tap_unit.sv
BSDL_REVISION := rtl/tap_revision.sv
BSCAN_DIR     := $(BUILD)/bscan
BOARD_TEST    := $(TESTS_DIR)/board_test.seq

.PHONY: bsr-check bsdl-check bsdl board-test-sequence board-test-sim board-test-sim-sdf

# ============================================================================
# Boundary-scan register and BSDL
# ============================================================================

# The ring's RTL and the cell table of the interface document against the
# table of pads and cells
bsr-check:
	python3 scripts/bsr_gen.py --check

# The committed file against the table and the TAP's RTL, its VHDL
# analysed, and its content read back as the board test reads it. The first
# line of the file names the sources in the tree, so a TAP or revision-tie
# file given from elsewhere is compared on its content alone.
BSDL_NAMES := --tap-name rtl/tap_unit.sv --revision-name rtl/tap_revision.sv

bsdl-check:
	@mkdir -p $(BSCAN_DIR)
	python3 scripts/bsdl_gen.py --check --tap $(BSDL_TAP) --revision $(BSDL_REVISION) $(BSDL_NAMES) \
	  --out $(BSDL) --vhdl-work $(BSCAN_DIR)/vhdl

bsdl:
	python3 scripts/bsdl_gen.py --tap $(BSDL_TAP) --revision $(BSDL_REVISION) $(BSDL_NAMES) --out $(BSDL)

# ============================================================================
# Board test
# ============================================================================

# Written from the BSDL alone, as a board tester would
$(BOARD_TEST): $(BSDL) scripts/board_test.py
	@mkdir -p $(@D)
	python3 scripts/board_test.py --bsdl $(BSDL) --out $@

board-test-sequence: $(BOARD_TEST)

board-test-sim: bsdl-check $(LAYOUT_NETLIST) $(BOARD_TEST) $(BOND_PAD_MODEL)
	@mkdir -p $(TESTS_DIR)
	python3 scripts/board_test_sim.py --netlist $(LAYOUT_NETLIST) --sequence $(BOARD_TEST) \
	  $(GATE_RUN) --work $(TESTS_DIR)/board_test/untimed | tee $(TESTS_DIR)/board_test.txt

board-test-sim-sdf: bsdl-check sdf $(BOARD_TEST) $(BOND_PAD_MODEL)
	@mkdir -p $(TESTS_DIR)
	status=0; : > $(TESTS_DIR)/board_test_sdf.txt; \
	for corner in $(SDF_CORNERS); do \
	  python3 scripts/board_test_sim.py --netlist $(FINAL_NETLIST) --sequence $(BOARD_TEST) \
	    $(GATE_RUN_SDF) --sdf $(call FINAL_SDF,$$corner) --corner $$corner \
	    --work $(TESTS_DIR)/board_test/$$corner | tee -a $(TESTS_DIR)/board_test_sdf.txt || status=1; \
	done; \
	exit $$status
