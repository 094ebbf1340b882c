# ============================================================================
# eco.mk : revision 1.5, a metal-only ECO on the release 1.4 layout
# ============================================================================

# The sources stay those of release 1.4, so that the layout flow still
# builds its database, which is checked byte for byte. The patches named in
# ECO_PATCHES are applied to a copy of the sources in the build folder. The
# change is then mapped onto the layout's spare cells and routed in metal
# alone. ECO_CONFIG names the ECO's sign-off configuration.
ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/source
ECO_PATCHES  ?= eco/rtl.patch eco/tests.patch
ECO_COPIED   := $(sort $(wildcard rtl/*.sv rtl/*.csv tb/*.sv model/*.sv tests/cases/*.seq)) design.json
ECO_DESIGN   := $(ECO_SOURCE)/design.json
ECO_RTL      := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_CONFIG   ?= signoff/monsaraz_eco.toml
ECO_NAME     ?= $(TOP)-eco

# Final DEF of release 1.4, which the ECO starts from
RELEASE_DEF_SHA256 := cb607d396809ea6ae7b20ed943af2b173b25746dab6b1a7b825735844749244d

.PHONY: eco-source eco-synth release-def-check

# ============================================================================
# Patched copy
# ============================================================================

$(ECO_DIR)/source.sum: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco.mk,)

# The copy's design file names the copied sources, the specification and
# the rest stay as in the release
$(ECO_DESIGN): $(ECO_DIR)/source.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco: name the patches in ECO_PATCHES"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_SOURCE) < $$patch; \
	done
	python3 -c 'import json, sys; \
	  prefix = sys.argv[1] + "/"; design = json.load(open("design.json")); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

eco-source: $(ECO_DESIGN)

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

# The release's synthesis script, settings and constraints
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

# The checks of the ECO layout run in a second make that names the patched
# netlist as its own, where this rule must not stand
ifneq ($(abspath $(NETLIST)),$(abspath $(ECO_NETLIST)))

$(ECO_SYNTH_DIR)/inputs.sum: FORCE $(ECO_DESIGN)
	$(call stamp,$(ECO_RTL) $(FLOW_SDC_ALL) tools/synth.tcl tools/flow.mk scripts/count_cells.py,$(RTL_FILES) | $(SYNTH_VERSION) | $(SYNTH_DONT_USE) | $(LIBS_SLOW))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	rm -rf $(ECO_SYNTH_DIR)/stages
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH_DIR)/rtl_files.txt
	$(call logged,$(call SYNTH,SYNTH_FILES=$(ECO_SYNTH_DIR)/rtl_files.txt SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(ECO_SYNTH_DIR)),$(ECO_SYNTH_DIR)/synth.log)
	python3 scripts/count_cells.py $@ $(addprefix --lib ,$(LIBS_SLOW)) \
	  $(addprefix --macro ,$(SRAM_CELLS)) --json $(ECO_SYNTH_DIR)/cells.json > $(ECO_SYNTH_DIR)/cells.txt

endif

eco-synth: $(ECO_NETLIST)

# ============================================================================
# Release 1.4 layout
# ============================================================================

release-def-check: $(LAYOUT_DIR)/5_final.def
	@echo "$(RELEASE_DEF_SHA256)  $<" | sha256sum --check

# ============================================================================
# Spare flip-flop, reset and reused nets
# ============================================================================

# The change is written over signals that the release 1.4 layout carries,
# in eco/limited.v with its bindings in eco/limited.bind. It is synthesized
# onto the spare kinds alone, first with its named wires kept, so that they
# can be matched against the layout's nets, then with the matched ones as
# inputs.
ECO_CHANGE    := eco/limited.v
ECO_BIND      := eco/limited.bind
ECO_REGISTER  := u_core/u_regs/limited
ECO_MAP_DIR   := $(ECO_DIR)/map
ECO_STATE     := $(ECO_MAP_DIR)/state.txt
SPARE_MIX     := $(shell sed -n '/^set ::plan(spare_mix) {/,/^}/p' flow/settings.tcl | grep -v '[{}]' | awk '{print $$1, $$2}')
SPARE_CELLS   := $(filter sg13g2_%,$(SPARE_MIX))
LIB_CELLS     := $(shell grep -o '^ *cell *. *"\?sg13g2_[a-z0-9_]*' $(word 1,$(LIBS_SLOW)) 2>/dev/null | grep -o 'sg13g2_[a-z0-9_]*')
ECO_DONT_USE  := $(filter-out $(SPARE_CELLS),$(LIB_CELLS))
ECO_LIBS      := $(addprefix --lib ,$(LIBS_SLOW))
ECO_BASE      := --netlist $(LAYOUT_DIR)/5_final.v --def $(LAYOUT_DIR)/5_final.def \
                 --islands $(LAYOUT_DIR)/spare_islands.txt $(ECO_LIBS) --mix "$(SPARE_MIX)" \
                 --bind $(ECO_BIND) --state $(ECO_STATE)

$(ECO_MAP_DIR)/inputs.sum: FORCE $(LAYOUT_DIR)/5_final.def
	$(call stamp,$(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.v $(ECO_CHANGE) $(ECO_BIND) \
	  scripts/eco_spares.py scripts/eco_cones.py scripts/eco.mk tools/flow.mk,$(SYNTH_VERSION) | $(SPARE_MIX))

$(ECO_STATE) $(ECO_MAP_DIR)/second.v &: $(ECO_MAP_DIR)/inputs.sum
	$(call logged,$(call SPARE_SYNTH,eco_limited,$(ECO_DONT_USE),$(ECO_MAP_DIR)/first.v,$(ECO_CHANGE)),$(ECO_MAP_DIR)/first.log)
	python3 scripts/eco_spares.py choose $(ECO_BASE) --change $(ECO_CHANGE) --first $(ECO_MAP_DIR)/first.v \
	  --write-change $(ECO_MAP_DIR)/second.v --report $(ECO_MAP_DIR)/choose.txt

# ============================================================================
# Changed cones
# ============================================================================

# The patched copy's netlist against the release's, with the new register
# paired with the chosen spare. The ends that differ must be exactly those
# that the change drives: the spare's data and reset, read data bits 3 and
# 0, and IDCODE bit 28.
ECO_CONES_DIR := $(ECO_DIR)/cones
ECO_ENDS       = $(ECO_FLOP)/D $(ECO_FLOP)/RESET_B u_core/u_regs/reg_rdata[0]$$_DFFE_PN0P_/D \
                 u_core/u_regs/reg_rdata[3]$$_DFFE_PN0P_/D u_core/u_tap/dr_shift[28]$$_DFFE_PN0P_/D
ECO_FLOP       = $(shell awk '$$1 == "@flop" {print $$3}' $(ECO_STATE) 2>/dev/null)

$(ECO_CONES_DIR)/inputs.sum: FORCE $(ECO_NETLIST) $(NETLIST) $(ECO_STATE)
	$(call stamp,$(NETLIST) $(ECO_NETLIST) $(ECO_STATE) scripts/eco_cones.py tools/eco_cones_eq.py,$(ECO_COMPARE) | $(EQ_VERSION))

$(ECO_CONES_DIR)/changed_ends.txt: $(ECO_CONES_DIR)/inputs.sum
	$(call logged,$(ECO_COMPARE) --old $(NETLIST) --new $(ECO_NETLIST) --pair $(ECO_REGISTER)=$(ECO_FLOP) \
	  --report $@.tmp --work $(ECO_CONES_DIR)/compare,$(ECO_CONES_DIR)/compare.log)
	cat $(ECO_CONES_DIR)/compare.log
	diff <(awk 'NR > 3 {print $$1}' $@.tmp | sort) <(printf '%s\n' $(foreach end,$(ECO_ENDS),'$(end)') | sort) \
	  || { echo "eco: the changed ends are not those that the change drives"; exit 1; }
	mv $@.tmp $@
	cat $@

.PHONY: eco-cones eco-map
eco-cones: $(ECO_CONES_DIR)/changed_ends.txt

# ============================================================================
# Spare mapping
# ============================================================================

$(ECO_MAP_DIR)/edits.txt $(ECO_MAP_DIR)/spares_used.txt $(ECO_MAP_DIR)/changed_nets.txt &: \
    $(ECO_MAP_DIR)/second.v $(ECO_CONES_DIR)/changed_ends.txt
	$(call logged,$(call SPARE_SYNTH,eco_limited,$(ECO_DONT_USE),$(ECO_MAP_DIR)/change.v,$(ECO_MAP_DIR)/second.v),$(ECO_MAP_DIR)/second.log)
	python3 scripts/eco_spares.py map $(ECO_BASE) --change-netlist $(ECO_MAP_DIR)/change.v --out $(ECO_MAP_DIR)

eco-map: $(ECO_MAP_DIR)/edits.txt

# Each check of the stage on a bad input, which must stop it: a tap on a
# net that already has 8 loads (reg_addr[1] in place of the write data
# bit), a reach too short for the spares that the change needs, and the
# comparison with the register paired with the wrong spare
ECO_FAULT_DIR := $(ECO_DIR)/faults

.PHONY: eco-faults
eco-faults: $(ECO_MAP_DIR)/edits.txt
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)/full_net $(ECO_FAULT_DIR)/short_reach
	sed 's|u_core/u_spi/shift\[3\]|u_core/u_spi/header[1]|' $(ECO_BIND) > $(ECO_FAULT_DIR)/full_net.bind
	python3 scripts/eco_spares.py choose $(subst $(ECO_BIND),$(ECO_FAULT_DIR)/full_net.bind,$(subst $(ECO_STATE),$(ECO_FAULT_DIR)/full_net.state,$(ECO_BASE))) \
	  --change $(ECO_CHANGE) --first $(ECO_MAP_DIR)/first.v --write-change $(ECO_FAULT_DIR)/full_net.v \
	  --report $(ECO_FAULT_DIR)/full_net_choose.txt > /dev/null
	! python3 scripts/eco_spares.py map $(subst $(ECO_BIND),$(ECO_FAULT_DIR)/full_net.bind,$(subst $(ECO_STATE),$(ECO_FAULT_DIR)/full_net.state,$(ECO_BASE))) \
	  --change-netlist $(ECO_MAP_DIR)/change.v --out $(ECO_FAULT_DIR)/full_net > $(ECO_FAULT_DIR)/full_net.log 2>&1
	grep -H 'would drive 9 loads' $(ECO_FAULT_DIR)/full_net.log
	! python3 scripts/eco_spares.py map $(ECO_BASE) --reach 40 --change-netlist $(ECO_MAP_DIR)/change.v \
	  --out $(ECO_FAULT_DIR)/short_reach > $(ECO_FAULT_DIR)/short_reach.log 2>&1
	grep -H 'too few free spares' $(ECO_FAULT_DIR)/short_reach.log
	$(ECO_COMPARE) --old $(NETLIST) --new $(ECO_NETLIST) --pair $(ECO_REGISTER)=$(subst _ff_0,_ff_1,$(ECO_FLOP)) \
	  --report $(ECO_FAULT_DIR)/wrong_pair.txt --work $(ECO_FAULT_DIR)/wrong_pair > $(ECO_FAULT_DIR)/wrong_pair.log 2>&1
	! diff <(awk 'NR > 3 {print $$1}' $(ECO_FAULT_DIR)/wrong_pair.txt | sort) \
	  <(printf '%s\n' $(foreach end,$(ECO_ENDS),'$(end)') | sort) > $(ECO_FAULT_DIR)/wrong_pair.diff
	cat $(ECO_FAULT_DIR)/wrong_pair.diff
	@echo "eco-faults: each bad input stops the stage, as it must"

# ============================================================================
# ECO layout
# ============================================================================

# Each step saves its database, and the next step starts from it. The
# chains are those of release 1.4: the used flip-flop keeps its place in
# its chain.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_ENV     = env NETLIST=$(ECO_NETLIST) SDC=$(FLOW_SDC) LAYOUT_DIR=$(ECO_LAYOUT)

# The checks of the ECO layout run in a second make with the layout folder
# set to the ECO's, where these rules must not stand
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))

$(ECO_LAYOUT)/eco_1_connect.odb: $(ECO_MAP_DIR)/edits.txt flow/eco_metal.tcl $(LAYOUT_DIR)/5_final.odb
	$(call logged,$(ECO_ENV) ECO_STEP=connect ECO_START=$(LAYOUT_DIR)/5_final.odb ECO_EDITS=$< \
	  $(PNR) flow/eco_metal.tcl,$(ECO_LAYOUT)/logs/eco_1_connect.log)

$(ECO_LAYOUT)/eco_2_route.odb: $(ECO_LAYOUT)/eco_1_connect.odb $(ECO_MAP_DIR)/changed_nets.txt
	$(call logged,$(ECO_ENV) ECO_STEP=route ECO_NETS=$(ECO_MAP_DIR)/changed_nets.txt \
	  $(PNR) flow/eco_metal.tcl,$(ECO_LAYOUT)/logs/eco_2_route.log)
	grep -E '^eco:' $(ECO_LAYOUT)/logs/eco_2_route.log

# The release's repair stage ends the ECO with no repair round: it writes
# the final database, netlist and extraction and each mode's port slack.
# Its extraction is its own, since no sign-off run has read this layout.
$(ECO_LAYOUT)/5_final.odb $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/5_final.v &: $(ECO_LAYOUT)/eco_2_route.odb
	rm -f $(ECO_LAYOUT)/5_final_merged.gds $(ECO_LAYOUT)/5_final.gds $(ECO_LAYOUT)/5_final_slow.sdf \
	  $(ECO_LAYOUT)/5_final_fast.sdf
	$(call logged,$(ECO_ENV) ECO_FROM=$(ECO_LAYOUT)/eco_2_route.odb ECO_ROUNDS=0 \
	  PARASITICS_DIR=$(ECO_LAYOUT)/no_signoff_parasitics $(PNR) flow/eco.tcl,$(ECO_LAYOUT)/logs/eco_final.log)
	grep -E '^eco (start|end|ports|: nothing)' $(ECO_LAYOUT)/logs/eco_final.log
	$(call logged,$(ECO_ENV) ECO_STEP=report ECO_NETS=$(ECO_MAP_DIR)/changed_nets.txt \
	  $(PNR) flow/eco_metal.tcl,$(ECO_LAYOUT)/logs/eco_report.log)
	grep -E '^eco: longest' $(ECO_LAYOUT)/logs/eco_report.log
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	cp $(LAYOUT_DIR)/spare_islands.txt $(ECO_LAYOUT)/spare_islands.txt

endif

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/5_final.odb

# ============================================================================
# GDS, views and checks of the ECO layout
# ============================================================================

ECO_SIGNOFF   := $(BUILD)/signoff/$(ECO_NAME)
ECO_OVERRIDES := LAYOUT_DIR=$(ECO_LAYOUT) VIEWS_DIR=$(ECO_DIR)/views TESTS_DIR=$(ECO_DIR)/tests \
                 NETLIST=$(ECO_NETLIST) SIGNOFF_REPORT=$(ECO_SIGNOFF) FLOORPLAN_DEF=$(ECO_LAYOUT)/5_final.def \
                 SCAN_TEST=$(ECO_SOURCE)/tests/cases/scan_test.seq TAP_BIST=$(ECO_SOURCE)/tests/cases/tap_bist.seq
ECO_HELD      := $(addprefix -o ,$(ECO_LAYOUT)/5_final.odb $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/5_final.v \
                 $(ECO_NETLIST))
ECO_MAKE       = $(MAKE) --no-print-directory $(ECO_OVERRIDES) $(ECO_HELD)

# Equivalence with the RTL is sign-off's check here: the ECO has no
# placed netlist of its own. The floorplan check takes the list of used
# spares, and the masks are compared with release 1.4's.
ECO_OWN_CHECKS := floorplan-check-eco floorplan-check-eco-faults mask-compare mask-compare-fault \
                  check-clocks check-hold scan-sim xprop-sim netlist-bist-sim scan-sim-sdf \
                  netlist-bist-sim-sdf board-test-sim board-test-sim-sdf check-views

.PHONY: eco-gds eco-views eco-own-checks eco-front eco-signoff eco-pad-list eco-pictures
eco-gds: $(ECO_LAYOUT)/5_final.odb $(ECO_DESIGN)
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

# The pad list and the README's picture of the product, the ECO layout;
# the close views of the supply pads stay with their release records
eco-pad-list: $(ECO_LAYOUT)/5_final.odb
	$(ECO_MAKE) pad-list

eco-pictures: $(ECO_LAYOUT)/5_final.odb
	$(ECO_MAKE) pictures STRAP_PICTURE=$(ECO_DIR)/strap

# Make passes no -o to a further make, so each check is called from here
eco-own-checks: $(ECO_LAYOUT)/5_final.odb $(ECO_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory eco-faults || { echo "own check failed: eco-faults"; status=1; }; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# The front checks of the patched copy, and its whole sign-off run
eco-front: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/eco-front

eco-signoff: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)
