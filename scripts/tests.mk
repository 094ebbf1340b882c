# ============================================================================
# tests.mk : gate-level scan, reset and memory BIST runs
# ============================================================================

include tools/sim.mk

TESTS_DIR   := $(BUILD)/tests
SCAN_CHAINS := $(LAYOUT_DIR)/scan_chains.txt

GATE_MODELS := $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_REF)/sg13g2_io/verilog/sg13g2_io.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(PDK_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach cell,$(SRAM_CELLS),$(PDK_REF)/sg13g2_sram/verilog/$(cell).v)

GATE_RUN = --models $(GATE_MODELS) --simulator '$(GATE_SIM)'

# The final netlist where layout has written one, else the placed netlist
# with its chains stitched
LAYOUT_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/5_final.v) $(LAYOUT_DIR)/2_place.v)
XPROP_NETLISTS ?= $(NETLIST) $(LAYOUT_NETLIST)

.PHONY: scan-sim xprop-sim netlist-bist-sim

scan-sim: $(LAYOUT_NETLIST)
	@mkdir -p $(TESTS_DIR)
	python3 scripts/scan_shift_sim.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAINS) \
	  --tap tests/cases/tap_scan.seq $(GATE_RUN) --work $(TESTS_DIR)/scan \
	  | tee $(TESTS_DIR)/scan.txt

# Each netlist is run, and the target fails if any of them fails
xprop-sim: $(XPROP_NETLISTS)
	@mkdir -p $(TESTS_DIR)
	status=0; : > $(TESTS_DIR)/xprop.txt; \
	for netlist in $(XPROP_NETLISTS); do \
	  python3 scripts/xprop_sim.py --netlist $$netlist $(GATE_RUN) \
	    --work $(TESTS_DIR)/xprop/$$(basename $$netlist .v) | tee -a $(TESTS_DIR)/xprop.txt || status=1; \
	done; \
	exit $$status

netlist-bist-sim: $(LAYOUT_NETLIST)
	@mkdir -p $(TESTS_DIR)
	python3 scripts/netlist_bist_sim.py --netlist $(LAYOUT_NETLIST) \
	  --tap tests/cases/tap_bist.seq $(GATE_RUN) --work $(TESTS_DIR)/bist \
	  | tee $(TESTS_DIR)/bist.txt
