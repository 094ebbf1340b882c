# ============================================================================
# mutants.mk : equivalence proofs of mutated RTL
# ============================================================================

# Each patch of tb/mutants is applied to a copy of the RTL. The copy is
# synthesized by gatesyn, and eqcheck proves its netlist equal to the RTL as
# it stands, after rst_n and trst_n, in functional mode and with test mode
# free. A patch passes only with both proofs. A difference, no answer or a
# patch that does not apply fails it.
MUTANT_DIR    ?= $(BUILD)/mutant_proofs
MUTANT_SOURCE ?= tb/mutants
MUTANT_NAMES  ?= $(basename $(notdir $(wildcard $(MUTANT_SOURCE)/*.patch)))
MUTANT_RESET  := rst_n=0 trst_n=0
MUTANT_INPUTS := $(RTL_FILES) $(FLOW_SDC_ALL) tools/synth.tcl tools/eqcheck.sh tools/flow.mk tools/mutants.mk

# $(1): output folder, $(2): mode name, $(3): constant inputs
define mutant_proof
	$(call logged,$(call EQUIV,EQ_FILES=$(1)/reference_files.txt EQ_STAGES=$(1)/synth/stages \
	  EQ_RESET="$(MUTANT_RESET)",$(1)/synth/$(TOP).v $(1)/$(2) "$(3)"),$(1)/$(2).log)
endef

# Every patch is tried, and the target fails if any is not proved
.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(MUTANT_NAMES)" || { echo "no patch in $(MUTANT_SOURCE)"; exit 1; }
	@proved=0; open=0; : > $(MUTANT_DIR).txt; \
	for name in $(MUTANT_NAMES); do \
	  if $(MAKE) --no-print-directory $(MUTANT_DIR)/$$name/verdict.txt; then \
	    proved=$$((proved + 1)); echo "$$name: proved" >> $(MUTANT_DIR).txt; \
	  else \
	    open=$$((open + 1)); echo "$$name: not proved" >> $(MUTANT_DIR).txt; \
	  fi; \
	done; \
	cat $(MUTANT_DIR).txt; \
	echo "mutant-proofs: $$proved proved, $$open not proved"; \
	test $$open -eq 0

# Patches name their files from the repository root (a/rtl/..., b/rtl/...)
$(MUTANT_DIR)/%/verdict.txt: $(MUTANT_SOURCE)/%.patch $(MUTANT_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)/mutated
	@cp --parents $(RTL_FILES) $(@D)/mutated
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(@D)/mutated < $<
	@if diff -rq $(@D)/mutated/rtl rtl > /dev/null; then echo "$<: the RTL is unchanged"; exit 1; fi
	@printf '$(@D)/mutated/%s\n' $(RTL_FILES) > $(@D)/mutated_files.txt
	@printf '%s\n' $(RTL_FILES) > $(@D)/reference_files.txt
	$(call logged,$(call SYNTH,SYNTH_FILES=$(@D)/mutated_files.txt SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(@D)/synth),$(@D)/synth.log)
	$(call mutant_proof,$(@D),func,scan_en=0 test_mode=0)
	$(call mutant_proof,$(@D),test,scan_en=0)
	{ echo "$*:"; tail -n 1 $(@D)/func.log; tail -n 1 $(@D)/test.log; } > $@
