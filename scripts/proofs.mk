# ============================================================================
# proofs.mk : formal proofs of the dither lane error range
# ============================================================================

BUILD ?= build

PROOFS_DIR := $(BUILD)/lane_proofs
SBY        ?= sby
SBY_RUN    := $(SBY) -f -j 1

LANE_PROOF := tb/formal/lane_bounds.sby
UNIT_PROOF := tb/formal/unit_equal.sby

# Each task runs in a call of its own, because a task that follows a failed
# one in the same call was seen to hang until its time-out. A task has passed
# or failed only where it left its PASS or FAIL file, so an error, a time-out
# or an undecided proof never counts as either.
.PHONY: lane-proofs lane-proofs-negative

lane-proofs:
	mkdir -p $(PROOFS_DIR)
	-$(SBY_RUN) -d $(PROOFS_DIR)/lane_revised $(LANE_PROOF) revised
	-$(SBY_RUN) -d $(PROOFS_DIR)/lane_reference $(LANE_PROOF) reference
	-$(SBY_RUN) -d $(PROOFS_DIR)/unit_equal $(UNIT_PROOF) equal
	@grep -h "summary: Elapsed clock\|DONE" $(PROOFS_DIR)/lane_revised/logfile.txt \
	  $(PROOFS_DIR)/lane_reference/logfile.txt $(PROOFS_DIR)/unit_equal/logfile.txt
	test -f $(PROOFS_DIR)/lane_revised/PASS
	test -f $(PROOFS_DIR)/lane_reference/PASS
	test -f $(PROOFS_DIR)/unit_equal/PASS
	@echo "lane-proofs: 3 of 3 tasks passed"

lane-proofs-negative:
	mkdir -p $(PROOFS_DIR)
	-$(SBY_RUN) -d $(PROOFS_DIR)/lane_widened $(LANE_PROOF) widened
	-$(SBY_RUN) -d $(PROOFS_DIR)/unit_widened $(UNIT_PROOF) widened
	@grep -h "failed assertion\|DONE" $(PROOFS_DIR)/lane_widened/logfile.txt \
	  $(PROOFS_DIR)/unit_widened/logfile.txt
	test -f $(PROOFS_DIR)/lane_widened/FAIL
	test -f $(PROOFS_DIR)/unit_widened/FAIL
	@echo "lane-proofs-negative: both widened ranges fail, as they must"
