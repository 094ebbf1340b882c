# ============================================================================
# topmetal.mk : TopMetal2 spacing beside wide lines on the final GDS, and
#               its planted fault
# ============================================================================

BUILD      ?= build
LAYOUT_DIR ?= $(BUILD)/layout

TOPMETAL_GDS       ?= $(LAYOUT_DIR)/5_final.gds
TOPMETAL_DIR       ?= $(LAYOUT_DIR)/logs/topmetal
TOPMETAL_FAULT_DIR ?= $(LAYOUT_DIR)/logs/topmetal_fault

# The kit's recommended rule TM2.bR over the whole die
.PHONY: check-topmetal check-topmetal-faults
check-topmetal: $(TOPMETAL_GDS)
	rm -rf $(TOPMETAL_DIR)
	python3 scripts/check_topmetal.py --gds $< --top $(TOP) --work $(TOPMETAL_DIR)

# A copy with two wide lines 4 um apart must fail, with a marker on the
# planted pair
check-topmetal-faults: $(TOPMETAL_GDS)
	rm -rf $(TOPMETAL_FAULT_DIR)
	log=$(TOPMETAL_FAULT_DIR).log; status=0; mkdir -p $(TOPMETAL_FAULT_DIR); \
	python3 scripts/check_topmetal.py --gds $< --top $(TOP) --work $(TOPMETAL_FAULT_DIR) --plant > $$log 2>&1 || status=$$?; \
	cat $$log; \
	box=$$(sed -n 's/^PLANT .* box (\([0-9.]*\), \([0-9.]*\)) to (\([0-9.]*\), \([0-9.]*\))$$/\1 \2 \3 \4/p' $$log); \
	named=$$(sed -n 's/^MARKER TM2\.bR at (\([0-9.]*\), \([0-9.]*\)).*/\1 \2/p' $$log | \
	  awk -v box="$$box" 'BEGIN { split(box, b, " ") } $$1 >= b[1] && $$1 <= b[3] && $$2 >= b[2] && $$2 <= b[4] { n++ } END { print n + 0 }'); \
	if [ -z "$$box" ] || [ $$status -ne 1 ] || [ $$named -lt 1 ]; then \
	  echo "FAIL topmetal faults: exit $$status, $$named TM2.bR markers on the planted pair"; exit 1; \
	fi; \
	echo "PASS topmetal faults: exit $$status, $$named TM2.bR markers on the planted pair"
