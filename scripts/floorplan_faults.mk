# ============================================================================
# floorplan_faults.mk : floorplan check on three spare-cell faults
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
