# ============================================================================
# eco.mk : functional ECO of patched sources on a routed layout
# ============================================================================

# The sources stay as they are, so that the layout flow still builds the
# base database. The patches named in ECO_PATCHES are applied to a copy of
# the sources in the build folder, and the copy is synthesized, compared
# with the base netlist and merged into the base's final database. ECO_CONFIG
# names the ECO's sign-off configuration. Release 1.3 was made so, with its
# patches and configuration in its own commit.
ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/source
ECO_PATCHES  ?=
ECO_COPIED   := $(sort $(wildcard rtl/*.sv rtl/*.csv tb/*.sv model/*.sv tests/cases/*.seq)) design.json
ECO_DESIGN   := $(ECO_SOURCE)/design.json
ECO_RTL      := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_CONFIG   ?=
ECO_NAME     ?= $(TOP)-eco

.PHONY: eco-source eco-synth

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
# Changed cones
# ============================================================================

# Every register, pad and macro input of the two netlists is compared by
# the equivalence checker with the state cut at those cells. The ones that
# differ are the ECO's ends, and their cones are taken from the new netlist.
ECO_CONES_DIR := $(ECO_DIR)/cones
ECO_CONES     := $(ECO_CONES_DIR)/cones.tcl

$(ECO_CONES_DIR)/inputs.sum: FORCE $(ECO_NETLIST) $(NETLIST)
	$(call stamp,$(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py tools/eco_cones_eq.py,$(ECO_COMPARE) | $(EQ_VERSION))

$(ECO_CONES): $(ECO_CONES_DIR)/inputs.sum
	$(call logged,$(ECO_COMPARE) --old $(NETLIST) --new $(ECO_NETLIST) \
	  --report $(ECO_CONES_DIR)/changed_ends.txt --work $(ECO_CONES_DIR)/compare,$(ECO_CONES_DIR)/compare.log)
	cat $(ECO_CONES_DIR)/compare.log
	$(call logged,python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(LIBS_SLOW)) --changed $(ECO_CONES_DIR)/changed_ends.txt \
	  --report $(ECO_CONES_DIR)/changed.txt --tcl $@,$(ECO_CONES_DIR)/cones.log)
	tail -n 1 $(ECO_CONES_DIR)/cones.log
	cat $(ECO_CONES_DIR)/changed.txt

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# ============================================================================
# ECO layout
# ============================================================================

# Each step saves its database, and the next step starts from it. The
# chains are those of the base, since no flip-flop is added or moved.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_ENV     = env NETLIST=$(ECO_NETLIST) SDC=$(FLOW_SDC) LAYOUT_DIR=$(ECO_LAYOUT)

# $(1): step
define eco_step
	$(call logged,$(ECO_ENV) ECO_STEP=$(1) ECO_START=$(LAYOUT_DIR)/5_final.odb ECO_CONES=$(ECO_CONES) \
	  $(PNR) flow/eco_function.tcl,$(ECO_LAYOUT)/logs/eco_$(1).log)
endef

# The checks of the ECO layout run in a second make with the layout folder
# set to the ECO's, where these rules must not stand
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))

$(ECO_LAYOUT)/eco_1_cones.sum: FORCE $(ECO_CONES) $(LAYOUT_DIR)/5_final.def
	$(call stamp,$(ECO_CONES) $(LAYOUT_DIR)/5_final.def flow/eco_function.tcl $(FLOW_COMMON) tools/flow.mk,$(PNR_VERSION))

$(ECO_LAYOUT)/eco_1_cones.odb: $(ECO_LAYOUT)/eco_1_cones.sum
	$(call eco_step,cones)

$(ECO_LAYOUT)/eco_2_place.sum: FORCE $(ECO_LAYOUT)/eco_1_cones.odb
	$(call stamp,$(ECO_LAYOUT)/eco_1_cones.def flow/eco_function.tcl $(FLOW_COMMON) tools/flow.mk,$(PNR_VERSION))

$(ECO_LAYOUT)/eco_2_place.odb: $(ECO_LAYOUT)/eco_2_place.sum
	$(call eco_step,place)

$(ECO_LAYOUT)/eco_3_route.sum: FORCE $(ECO_LAYOUT)/eco_2_place.odb
	$(call stamp,$(ECO_LAYOUT)/eco_2_place.def flow/eco_function.tcl $(FLOW_COMMON) tools/flow.mk,$(PNR_VERSION))

$(ECO_LAYOUT)/eco_3_route.odb: $(ECO_LAYOUT)/eco_3_route.sum
	$(call eco_step,route)

$(ECO_LAYOUT)/5_final.sum: FORCE $(ECO_LAYOUT)/eco_3_route.odb
	$(call stamp,$(ECO_LAYOUT)/eco_3_route.def flow/eco_function.tcl flow/eco.tcl $(FLOW_COMMON) tools/flow.mk,$(PNR_VERSION))

# The second make takes the final files as they are, so what was built
# from an older ECO layout goes with them
# The release's repair stage ends the ECO with no repair round: it writes
# the final database, netlist and extraction and each mode's port slack.
# Its extraction is its own, since no sign-off run has read this layout.
$(ECO_LAYOUT)/5_final.odb $(ECO_LAYOUT)/5_final.def $(ECO_LAYOUT)/5_final.v &: $(ECO_LAYOUT)/5_final.sum
	rm -f $(ECO_LAYOUT)/5_final_merged.gds $(ECO_LAYOUT)/5_final.gds $(ECO_LAYOUT)/5_final_slow.sdf \
	  $(ECO_LAYOUT)/5_final_fast.sdf
	$(call eco_step,finish)
	$(call logged,$(ECO_ENV) ECO_FROM=$(ECO_LAYOUT)/eco_4_finish.odb ECO_ROUNDS=0 \
	  PARASITICS_DIR=$(ECO_LAYOUT)/no_signoff_parasitics $(PNR) flow/eco.tcl,$(ECO_LAYOUT)/logs/eco_final.log)
	grep -E '^eco (ports|end|: nothing)' $(ECO_LAYOUT)/logs/eco_final.log
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt

endif

.PHONY: eco-layout eco-except-check
eco-layout: $(ECO_LAYOUT)/5_final.odb

# The configuration's list of removed cells against the ECO's own
eco-except-check: $(ECO_LAYOUT)/5_final.odb
	@test -n "$(ECO_CONFIG)" || { echo "eco: name the configuration in ECO_CONFIG"; exit 1; }
	python3 scripts/eco_except.py --removed $(ECO_LAYOUT)/eco_removed.txt --config $(ECO_CONFIG) --check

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
# placed netlist of its own
ECO_OWN_CHECKS := floorplan-check check-clocks check-hold scan-sim xprop-sim netlist-bist-sim scan-sim-sdf \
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
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# The front checks of the patched copy, and its whole sign-off run
eco-front: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/eco-front

eco-signoff: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)
