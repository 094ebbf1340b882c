# ============================================================================
# floorplan_faults.mk : floorplan check on spare-cell faults
# ============================================================================

BUILD         ?= build
LAYOUT_DIR    ?= $(BUILD)/layout
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/2_place.def

FLOORPLAN_FAULTS_DIR ?= $(BUILD)/floorplan_faults

# Fault copy and the item that must fail on it
FLOORPLAN_FAULTS := clock_gated:spare_clocks island_keepout:spare_clear input_untied:spare_ties

# $(1): DEF to check
floorplan_check = $(LAYOUT_ENV) CHECK_DEF=$(1) openroad -no_splash -exit scripts/check_floorplan.tcl

# The unchanged DEF runs first and must pass the three items, so that a
# fault counts only where its item passed before it. A run that ends in an
# error has no FAIL line and so does not count as a failure.
.PHONY: floorplan-check-faults
floorplan-check-faults: $(FLOORPLAN_DEF)
	rm -rf $(FLOORPLAN_FAULTS_DIR)
	mkdir -p $(FLOORPLAN_FAULTS_DIR)
	python3 scripts/floorplan_faults.py --def $(FLOORPLAN_DEF) --out $(FLOORPLAN_FAULTS_DIR)
	@status=0; \
	$(call floorplan_check,$(FLOORPLAN_DEF)) > $(FLOORPLAN_FAULTS_DIR)/unchanged.log 2>&1 || true; \
	for entry in $(FLOORPLAN_FAULTS); do \
	  item=$${entry#*:}; \
	  if grep -q "^PASS $$item:" $(FLOORPLAN_FAULTS_DIR)/unchanged.log; then \
	    echo "unchanged: $$item passed"; \
	  else \
	    echo "unchanged: no PASS line for $$item"; status=1; \
	  fi; \
	done; \
	for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; log=$(FLOORPLAN_FAULTS_DIR)/$$fault.log; \
	  if $(call floorplan_check,$(FLOORPLAN_FAULTS_DIR)/$$fault.def) > $$log 2>&1; then \
	    echo "$$fault: the check passed"; status=1; \
	  elif line=$$(grep -m 1 "^FAIL $$item:" $$log); then \
	    echo "$$fault: $$(echo "$$line" | cut -c 1-200)"; \
	  else \
	    echo "$$fault: the check failed without a FAIL line for $$item"; tail -n 5 $$log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-faults: each fault fails its item, as it must"; fi; \
	exit $$status

# ============================================================================
# ECO layout: the used-spare items on two faults
# ============================================================================

# An ECO layout of a metal-only revision is checked with the list of the
# spares it uses and the release's final DEF, whose spare places and ties
# it must keep. The islands and chains are the release's.
FLOORPLAN_ECO_DEF     ?= $(BUILD)/eco/layout/5_final.def
FLOORPLAN_ECO_USED    ?= $(BUILD)/eco/map/spares_used.txt
CHECK_BASE_DEF        ?= $(BUILD)/layout/5_final.def
FLOORPLAN_ECO_ISLANDS ?= $(BUILD)/layout/spare_islands.txt
FLOORPLAN_ECO_CHAINS  ?= $(BUILD)/layout/scan_chains.txt

# The IDCODE version that the ECO layout's revision-tie group wires
# (revision 1.5: 0x5), and that of the release (a test ECO layout's)
FLOORPLAN_ECO_VERSION ?= 5
FLOORPLAN_BASE_VERSION ?= 4

# Where no ECO layout stands, the faults are written into a test ECO layout
# made from the release DEF, with a core-clock island's flip-flop and NAND2
# wired and listed as used
FLOORPLAN_ECO_ISLAND     ?= 12
FLOORPLAN_ECO_FAULTS_DIR ?= $(BUILD)/floorplan_eco_faults

# Items of the ECO layout, and each fault copy with the item that must fail
FLOORPLAN_ECO_ITEMS  := spare_used spare_ties spare_used_inputs spare_used_flops
FLOORPLAN_ECO_FAULTS := eco_pixel_flop:spare_used_flops eco_input_untied:spare_ties

# $(1): DEF to check, $(2): its used-spare list, $(3): its version
floorplan_check_eco = $(LAYOUT_ENV) CHECK_DEF=$(1) CHECK_FINAL_DEF=$(1) CHECK_USED_SPARES=$(2) CHECK_VERSION=$(3) \
  CHECK_BASE_DEF=$(CHECK_BASE_DEF) CHECK_ISLANDS=$(FLOORPLAN_ECO_ISLANDS) CHECK_CHAINS=$(FLOORPLAN_ECO_CHAINS) \
  openroad -no_splash -exit scripts/check_floorplan.tcl

# The unchanged ECO layout runs first and must pass the four items; then
# each fault must fail its item with a FAIL line
.PHONY: floorplan-check-eco-faults
floorplan-check-eco-faults:
	rm -rf $(FLOORPLAN_ECO_FAULTS_DIR)
	mkdir -p $(FLOORPLAN_ECO_FAULTS_DIR)
	@dir=$(FLOORPLAN_ECO_FAULTS_DIR); def=$(FLOORPLAN_ECO_DEF); used=$(FLOORPLAN_ECO_USED); \
	version=$(FLOORPLAN_ECO_VERSION); \
	if [ ! -f "$$def" ]; then \
	  echo "no ECO layout at $$def: a test ECO layout is made from $(CHECK_BASE_DEF) on island $(FLOORPLAN_ECO_ISLAND)"; \
	  python3 scripts/floorplan_faults.py --eco-sample $(FLOORPLAN_ECO_ISLAND) --def $(CHECK_BASE_DEF) \
	    --islands $(FLOORPLAN_ECO_ISLANDS) --out $$dir || exit 1; \
	  def=$$dir/eco_sample.def; used=$$dir/eco_sample_used.txt; version=$(FLOORPLAN_BASE_VERSION); \
	fi; \
	python3 scripts/floorplan_faults.py --eco --def $$def --used $$used --islands $(FLOORPLAN_ECO_ISLANDS) \
	  --out $$dir || exit 1; \
	status=0; \
	$(call floorplan_check_eco,$$def,$$used,$$version) > $$dir/unchanged.log 2>&1 || true; \
	for item in $(FLOORPLAN_ECO_ITEMS); do \
	  if line=$$(grep -m 1 "^PASS $$item:" $$dir/unchanged.log); then \
	    echo "unchanged: $$(echo "$$line" | cut -c 1-160)"; \
	  else \
	    echo "unchanged: no PASS line for $$item"; grep -m 1 "^FAIL $$item:" $$dir/unchanged.log | cut -c 1-300; status=1; \
	  fi; \
	done; \
	for entry in $(FLOORPLAN_ECO_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; log=$$dir/$$fault.log; \
	  if $(call floorplan_check_eco,$$dir/$$fault.def,$$dir/$${fault}_used.txt,$$version) > $$log 2>&1; then \
	    echo "$$fault: the check passed"; status=1; \
	  elif line=$$(grep -m 1 "^FAIL $$item:" $$log); then \
	    echo "$$fault: $$(echo "$$line" | cut -c 1-300)"; \
	  else \
	    echo "$$fault: the check failed without a FAIL line for $$item"; tail -n 5 $$log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "floorplan-check-eco-faults: each fault fails its item, as it must"; fi; \
	exit $$status
