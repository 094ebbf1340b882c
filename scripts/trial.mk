# ============================================================================
# trial.mk : endpoint slack of a layout by class, every mode
# ============================================================================

# make timing-trial TRIAL_LAYOUT_DEF=... TRIAL_SPEF_SLOW=... TRIAL_SPEF_FAST=...
# times a routed layout at TRIAL_PERIOD in the five modes at the slow and
# fast corners, one session each, and sorts the failing endpoints by class.
# The defaults take this build's final layout and the 150 MHz run's
# parasitics.
TRIAL_PERIOD     ?= 6.666
TRIAL_LAYOUT_DEF ?= $(LAYOUT_DIR)/5_final.def
TRIAL_SPEF_SLOW  ?= $(SIGNOFF_REPORT_150)/parasitics/slow_1p08V_125C.spef
TRIAL_SPEF_FAST  ?= $(SIGNOFF_REPORT_150)/parasitics/fast_1p32V_m40C.spef
TRIAL_DIR        ?= $(BUILD)/trial/$(TRIAL_PERIOD)
TRIAL_MODES      := func shift bist tap extest

.PHONY: timing-trial
timing-trial:
	@mkdir -p $(TRIAL_DIR)
	for corner in slow fast; do \
	  spef=$$([ $$corner = slow ] && echo $(TRIAL_SPEF_SLOW) || echo $(TRIAL_SPEF_FAST)); \
	  for mode in $(TRIAL_MODES); do \
	    echo "env TRIAL_DEF=$(TRIAL_LAYOUT_DEF) TRIAL_SPEF=$$spef TRIAL_CORNER=$$corner TRIAL_MODE=$$mode \
	      TRIAL_OUT=$(TRIAL_DIR)/$${mode}_$$corner.tsv CORE_PERIOD=$(TRIAL_PERIOD) \
	      openroad -no_splash -exit scripts/trial_timing.tcl > $(TRIAL_DIR)/$${mode}_$$corner.log 2>&1"; \
	  done; \
	done | xargs -P 5 -I{} bash -c {}
	python3 scripts/trial_classes.py --dir $(TRIAL_DIR) --out $(TRIAL_DIR)/classes.txt
