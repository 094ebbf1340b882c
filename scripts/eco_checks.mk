# ============================================================================
# eco_checks.mk : checks of a metal-only ECO layout against its release
# ============================================================================

# Included from the Makefile after scripts/floorplan_faults.mk, whose ECO
# variables (FLOORPLAN_ECO_DEF, FLOORPLAN_ECO_USED, CHECK_BASE_DEF,
# FLOORPLAN_ECO_ISLANDS, FLOORPLAN_ECO_CHAINS, FLOORPLAN_ECO_VERSION) and
# floorplan_check_eco the floorplan target here uses.

BUILD ?= build
TOP   ?= monsaraz

# ----------------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------------

# The release's GDS against the ECO's, layer by layer by XOR: every
# front-end layer the same, changes only on Metal1 to Metal5 and Via1 to
# Via4, which are listed as the masks to remake. The Python must have the
# klayout module.
MASK_PYTHON      ?= $(or $(PYTHON_EXE),python3)
MASK_OLD         ?= $(BUILD)/layout/5_final.gds
MASK_NEW         ?= $(BUILD)/eco/layout/5_final.gds
MASK_THREADS     ?= 4
MASK_TILE        ?= 300
MASK_COMPARE_DIR ?= $(BUILD)/mask_compare

# Faults written into copies of MASK_OLD: a standard cell moved by a few
# sites must fail; one Metal2 shape added must pass with Metal2 listed
MASK_FAULTS      ?= moved_cell metal2_added
MASK_FAULT_SITES ?= 3

.PHONY: mask-compare mask-compare-fault
mask-compare:
	@for file in $(MASK_OLD) $(MASK_NEW); do \
	  test -f $$file || { echo "mask-compare: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(MASK_COMPARE_DIR)
	$(MASK_PYTHON) scripts/mask_compare.py $(MASK_OLD) $(MASK_NEW) --top $(TOP) --threads $(MASK_THREADS) \
	  --tile $(MASK_TILE) --report $(MASK_COMPARE_DIR)/mask_compare.txt

mask-compare-fault:
	@test -f $(MASK_OLD) || { echo "mask-compare-fault: $(MASK_OLD) is missing"; exit 1; }
	$(MASK_PYTHON) scripts/mask_compare_fault.py --gds $(MASK_OLD) --out $(MASK_COMPARE_DIR)/faults --top $(TOP) \
	  --threads $(MASK_THREADS) --tile $(MASK_TILE) --sites $(MASK_FAULT_SITES) $(addprefix --fault ,$(MASK_FAULTS))

# ----------------------------------------------------------------------------
# Floorplan check of the used spares
# ----------------------------------------------------------------------------

# The whole floorplan check of the ECO layout, with the used-spare items
FLOORPLAN_ECO_LOG ?= $(BUILD)/eco_checks/check_floorplan_eco.log

.PHONY: floorplan-check-eco
floorplan-check-eco:
	@for file in $(FLOORPLAN_ECO_DEF) $(FLOORPLAN_ECO_USED) $(CHECK_BASE_DEF); do \
	  test -f $$file || { echo "floorplan-check-eco: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(FLOORPLAN_ECO_LOG))
	@echo "running check_floorplan_eco"
	@if ! $(call floorplan_check_eco,$(FLOORPLAN_ECO_DEF),$(FLOORPLAN_ECO_USED),$(FLOORPLAN_ECO_VERSION)) > $(FLOORPLAN_ECO_LOG) 2>&1; then \
	  grep -E '^FAIL ' $(FLOORPLAN_ECO_LOG) | cut -c 1-300; tail -n 1 $(FLOORPLAN_ECO_LOG); \
	  echo "failed: see $(FLOORPLAN_ECO_LOG)"; exit 1; \
	fi
	grep -E '^(PASS|FAIL) spare_(used|ties)' $(FLOORPLAN_ECO_LOG) | cut -c 1-300
	tail -n 1 $(FLOORPLAN_ECO_LOG)

# ----------------------------------------------------------------------------
# All of them
# ----------------------------------------------------------------------------

.PHONY: eco-checks
eco-checks:
	status=0; \
	for check in mask-compare mask-compare-fault floorplan-check-eco floorplan-check-eco-faults; do \
	  $(MAKE) --no-print-directory $$check || { echo "eco check failed: $$check"; status=1; }; \
	done; \
	exit $$status
