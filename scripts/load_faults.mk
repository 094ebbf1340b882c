# ============================================================================
# load_faults.mk : load check on a planted pad over its tables
# ============================================================================

BUILD      ?= build
LAYOUT_DIR ?= $(BUILD)/layout

LOAD_FAULTS_DEF ?= $(LAYOUT_DIR)/5_final.def
LOAD_FAULTS_DIR ?= $(LAYOUT_DIR)/logs/load_faults

# The planted line goes into a copy of the constraints and puts 16 pF on
# bp_valid, beyond the 15 pF of its pad's tables
LOAD_FAULT_LINE := set_load 16.0 [get_ports bp_valid]
LOAD_FAULT_PIN  := pad_bp_valid/pad

# One load item for each of the five modes at three corners
LOAD_FAULT_ITEMS := 15

# The check must fail, and its load item must fail in every mode and corner
# and name the planted pin. Other items are not judged here, since the
# check itself fails on them.
.PHONY: check-loads-faults
check-loads-faults: $(LOAD_FAULTS_DEF)
	rm -rf $(LOAD_FAULTS_DIR)
	mkdir -p $(LOAD_FAULTS_DIR)
	cp -r constraints $(LOAD_FAULTS_DIR)/constraints
	echo '$(LOAD_FAULT_LINE)' >> $(LOAD_FAULTS_DIR)/constraints/monsaraz_environment.sdc
	log=$(LOAD_FAULTS_DIR)/check_loads.log; status=0; \
	env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< CHECK_SDC_DIR=$(LOAD_FAULTS_DIR)/constraints \
	  openroad -no_splash -exit scripts/check_loads.tcl > $$log 2>&1 || status=$$?; \
	grep -E '^(FAIL [a-z]+ [a-z]+ loads: |[0-9]+ passed)' $$log || true; \
	items=$$(grep -c -E '^(PASS|FAIL) [a-z]+ [a-z]+ loads: ' $$log || true); \
	named=$$(grep -c -E '^FAIL [a-z]+ [a-z]+ loads: .* $(LOAD_FAULT_PIN)( |,|$$)' $$log || true); \
	if [ $$status -eq 0 ] || [ $$items -ne $(LOAD_FAULT_ITEMS) ] || [ $$named -ne $$items ]; then \
	  echo "FAIL load faults: exit $$status, $(LOAD_FAULT_PIN) named by $$named of $$items load items"; exit 1; \
	fi; \
	echo "PASS load faults: exit $$status, $(LOAD_FAULT_PIN) named by $$named of $$items load items"
