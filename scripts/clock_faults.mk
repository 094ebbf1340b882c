# ============================================================================
# clock_faults.mk : clock check on a planted early-clock fault
# ============================================================================

BUILD          ?= build
LAYOUT_DIR     ?= $(BUILD)/layout
SIGNOFF_REPORT ?= $(BUILD)/signoff/monsaraz150

CLOCK_FAULTS_DEF        ?= $(LAYOUT_DIR)/5_final.def
CLOCK_FAULTS_PARASITICS ?= $(SIGNOFF_REPORT)/parasitics
CLOCK_FAULTS_DIR        ?= $(LAYOUT_DIR)/logs/clock_faults

# The SRAM role and clock whose window is moved above its measured offset
CLOCK_FAULT_ROLE  ?= error
CLOCK_FAULT_CLOCK ?= clk_core

# The check runs on the unchanged layout and then with the planted window.
# It passes only where the planted item fails and every other item keeps its
# verdict.
.PHONY: check-clocks-faults
check-clocks-faults: $(CLOCK_FAULTS_DEF)
	env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< PARASITICS_DIR=$(CLOCK_FAULTS_PARASITICS) \
	  python3 scripts/clock_faults.py --role $(CLOCK_FAULT_ROLE) --clock $(CLOCK_FAULT_CLOCK) \
	  --out $(CLOCK_FAULTS_DIR)
