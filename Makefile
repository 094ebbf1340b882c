# ============================================================================
# Makefile : synthesis, layout, checks and sign-off of Monsaraz-FSC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP        := monsaraz
BUILD      := build
LAYOUT_DIR := $(BUILD)/layout
EQ_DIR     := $(BUILD)/equiv
CI_DIR     := $(BUILD)/ci
# Two speed grades on one layout: 150 MHz against its own limits and
# 120 MHz against the release limits
CONFIG_150 := signoff/monsaraz150.toml
CONFIG_120 := signoff/monsaraz.toml
CONFIG     := $(CONFIG_150)
SIGNOFF_REPORT_150 ?= $(BUILD)/signoff/$(TOP)150
SIGNOFF_REPORT_120 ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_REPORT     ?= $(SIGNOFF_REPORT_150)
SIGNOFF    := signoff
SIGNOFF_JOBS ?= 12

include tools/flow.mk

export PDK_ROOT FLOW_HOME

# ============================================================================
# Sources
# ============================================================================

# The RTL list is kept once, in design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

FLOW_SDC := constraints/monsaraz_flow.sdc

# The flow file sources the shared constraint files, so all of them stamp
FLOW_SDC_ALL := $(sort $(wildcard constraints/*.sdc))

# A corner-turn trial (make synth XPOSE_WIDTH=16) builds beside the design
XPOSE_WIDTH ?=
ifeq ($(XPOSE_WIDTH),)
SYNTH_DIR := $(BUILD)/synth
else
SYNTH_DIR := $(BUILD)/synth_w$(XPOSE_WIDTH)
endif

NETLIST := $(SYNTH_DIR)/$(TOP).v

# ============================================================================
# Content stamps
# ============================================================================

# Each stage depends on a checksum file of its inputs, which is rewritten
# only when a checksum changes, so dates alone never rerun a stage. Scripts
# and constraints are summed without their comments and blank lines, so that
# a comment edited in the shared settings reruns nothing.
# $(1): input files, $(2): settings that count as inputs
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do \
	     case $$file in \
	       *.tcl|*.sdc|*.mk) grep -v -E '^[[:space:]]*(#|$$)' $$file | sha256sum | sed "s|-\$$|$$file|" ;; \
	       *) sha256sum $$file ;; \
	     esac; \
	   done; printf '%s\n' '$(2)'; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv -f $@.tmp $@; echo "inputs changed: $@"; fi
endef

# Runs a step into its log and shows the end of the log on a failure
# $(1): command, $(2): log file
define logged
	@mkdir -p $(dir $(2))
	@echo "running $(notdir $(2:.log=))"
	@if ! $(1) > $(2) 2>&1; then tail -n 40 $(2); echo "failed: see $(2)"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC_ALL) tools/synth.tcl tools/flow.mk scripts/count_cells.py

.PHONY: synth
synth: $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) | $(SYNTH_VERSION) | $(SYNTH_DONT_USE) | $(LIBS_SLOW) | W=$(XPOSE_WIDTH))

$(SYNTH_DIR)/rtl_files.txt: $(SYNTH_DIR)/inputs.sum
	printf '%s\n' $(RTL_FILES) > $@

$(NETLIST) $(SYNTH_DIR)/cells.txt &: $(SYNTH_DIR)/inputs.sum $(SYNTH_DIR)/rtl_files.txt
	rm -rf $(SYNTH_DIR)/stages
	$(call logged,$(call SYNTH,SYNTH_FILES=$(SYNTH_DIR)/rtl_files.txt SYNTH_SDC=$(FLOW_SDC) \
	  SYNTH_OUT=$(SYNTH_DIR) SYNTH_XPOSE_WIDTH=$(XPOSE_WIDTH)),$(SYNTH_DIR)/synth.log)
	python3 scripts/count_cells.py $(NETLIST) $(addprefix --lib ,$(LIBS_SLOW)) \
	  $(addprefix --macro ,$(SRAM_CELLS)) --json $(SYNTH_DIR)/cells.json > $(SYNTH_DIR)/cells.txt
	{ echo; echo "Slack with ideal clocks and wires by fan-out:"; cat $(SYNTH_DIR)/slack.txt; \
	  echo; echo "Estimate with layout wires and clock tree:"; \
	  $(SYNTH_NOTES) $(SYNTH_DIR)/synth.log | fold -s -w 100; } >> $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

# Corner-turn trial at every width, each in its own folder, with the
# starting utilization over the core of the floorplan settings
XPOSE_TRIAL := 16 32 48 64
CORE_UM2    := $(shell echo 'source flow/settings.tcl; puts [expr {$$::plan(core) ** 2}]' | tclsh 2>/dev/null)

.PHONY: xpose-trial
xpose-trial:
	for width in $(XPOSE_TRIAL); do $(MAKE) --no-print-directory synth XPOSE_WIDTH=$$width; done
	python3 scripts/count_cells.py --core-um2 $(CORE_UM2) \
	  $(foreach width,$(XPOSE_TRIAL),--trial $(width)=$(BUILD)/synth_w$(width)/cells.json) \
	  | tee $(BUILD)/xpose_trial.txt

# ============================================================================
# Layout
# ============================================================================

# Layout scripts take their paths from the environment. The layout is built
# for the 150 MHz grade, which the mode constraints read in CORE_PERIOD.
LAYOUT_PERIOD := 6.666
LAYOUT_ENV = env NETLIST=$(NETLIST) SDC=$(FLOW_SDC) LAYOUT_DIR=$(LAYOUT_DIR) CORE_PERIOD=$(LAYOUT_PERIOD)

FLOW_COMMON    := flow/setup.tcl $(wildcard flow/*.cfg flow/settings*.tcl tools/pnr_*.tcl)
FLOORPLAN_TCL  := flow/floorplan.tcl $(wildcard flow/pads.tcl flow/macros.tcl flow/pdn.tcl flow/pad_straps.tcl flow/scan_swap.tcl)
PLACE_TCL      := flow/place.tcl $(wildcard flow/spares.tcl flow/scan_stitch.tcl)
CTS_TCL        := flow/clock.tcl
ROUTE_TCL      := flow/route.tcl
FINAL_TCL      := flow/finish.tcl
ECO_TCL        := flow/eco.tcl

# $(1): stage name, $(2): stage script
define layout_stage
	$(call logged,$(LAYOUT_ENV) $(PNR) $(2),$(LAYOUT_DIR)/logs/$(1).log)
endef

.PHONY: floorplan place cts route final
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place:     $(LAYOUT_DIR)/2_place.odb
cts:       $(LAYOUT_DIR)/3_cts.odb
route:     $(LAYOUT_DIR)/4_route.odb
final:     $(LAYOUT_DIR)/5_final.odb

$(LAYOUT_DIR)/1_floorplan.sum: FORCE $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOW_SDC_ALL) $(FLOW_COMMON) $(FLOORPLAN_TCL) tools/flow.mk,$(PNR_VERSION))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(LAYOUT_DIR)/1_floorplan.sum
	$(call layout_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_place.sum: FORCE $(LAYOUT_DIR)/1_floorplan.odb
	$(call stamp,$(LAYOUT_DIR)/1_floorplan.odb $(FLOW_SDC_ALL) $(FLOW_COMMON) $(PLACE_TCL) tools/flow.mk,$(PNR_VERSION))

$(LAYOUT_DIR)/2_place.odb $(LAYOUT_DIR)/2_place.def &: $(LAYOUT_DIR)/2_place.sum
	$(call layout_stage,2_place,flow/place.tcl)

$(LAYOUT_DIR)/3_cts.sum: FORCE $(LAYOUT_DIR)/2_place.odb
	$(call stamp,$(LAYOUT_DIR)/2_place.odb $(FLOW_SDC_ALL) $(FLOW_COMMON) $(CTS_TCL) tools/flow.mk,$(PNR_VERSION))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sum
	$(call layout_stage,3_cts,flow/clock.tcl)

$(LAYOUT_DIR)/4_route.sum: FORCE $(LAYOUT_DIR)/3_cts.odb
	$(call stamp,$(LAYOUT_DIR)/3_cts.odb $(FLOW_SDC_ALL) $(FLOW_COMMON) $(ROUTE_TCL) tools/flow.mk,$(PNR_VERSION))

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_DIR)/4_route.sum
	$(call layout_stage,4_route,flow/route.tcl)

$(LAYOUT_DIR)/5_finish.sum: FORCE $(LAYOUT_DIR)/4_route.odb
	$(call stamp,$(LAYOUT_DIR)/4_route.odb $(FLOW_SDC_ALL) $(FLOW_COMMON) $(FINAL_TCL) tools/flow.mk,$(PNR_VERSION))

$(LAYOUT_DIR)/5_finish.odb: $(LAYOUT_DIR)/5_finish.sum
	$(call layout_stage,5_finish,flow/finish.tcl)

# Repair rounds on the routed database, first against the flow constraints,
# then against the shift mode's, where the pixel and core clocks come from
# one tester source and the crossings between them must hold, and last
# against the extest mode's, where every input reaches its boundary-scan
# capture stage on the tck tree at a tester budget starting at 0 ns
$(LAYOUT_DIR)/5_final.sum: FORCE $(LAYOUT_DIR)/5_finish.odb
	$(call stamp,$(LAYOUT_DIR)/5_finish.odb $(FLOW_SDC_ALL) $(FLOW_COMMON) $(ECO_TCL) tools/flow.mk,$(PNR_VERSION) | $(LAYOUT_PERIOD))

$(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/5_final.def $(LAYOUT_DIR)/5_final.v &: $(LAYOUT_DIR)/5_final.sum
	$(call layout_stage,5_eco,flow/eco.tcl)
	$(call logged,env NETLIST=$(NETLIST) SDC=constraints/monsaraz_shift.sdc LAYOUT_DIR=$(LAYOUT_DIR) CORE_PERIOD=$(LAYOUT_PERIOD) \
	  ECO_FROM=$(LAYOUT_DIR)/5_final.odb $(PNR) flow/eco.tcl,$(LAYOUT_DIR)/logs/5_eco_shift.log)
	$(call logged,env NETLIST=$(NETLIST) SDC=constraints/monsaraz_extest.sdc LAYOUT_DIR=$(LAYOUT_DIR) CORE_PERIOD=$(LAYOUT_PERIOD) \
	  ECO_FROM=$(LAYOUT_DIR)/5_final.odb $(PNR) flow/eco.tcl,$(LAYOUT_DIR)/logs/5_eco_extest.log)

# ============================================================================
# GDS and hand-off views
# ============================================================================

GDS_LEFS  := $(TECH_LEF) $(CELL_LEF) $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach cell,$(SRAM_CELLS),$(PDK_REF)/sg13g2_sram/lef/$(cell).lef)
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(PDK_REF)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach cell,$(SRAM_CELLS),$(PDK_REF)/sg13g2_sram/gds/$(cell).gds)
VIEWS_DIR := $(BUILD)/views

.PHONY: gds
gds: $(LAYOUT_DIR)/5_final.gds

$(LAYOUT_DIR)/5_final_merged.gds: $(LAYOUT_DIR)/5_final.def scripts/gds_merge.py
	$(call logged,python3 scripts/gds_merge.py --def $< $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_FILES)) --map $(PLATFORM_DIR)/sg13g2.map --top $(TOP) --out $@,$(LAYOUT_DIR)/logs/6_gds.log)

# Seal ring and metal and active fill, so that the density rules run
$(LAYOUT_DIR)/5_final.gds: $(LAYOUT_DIR)/5_final_merged.gds scripts/gds_sealring_fill.py
	$(call logged,python3 scripts/gds_sealring_fill.py --input $< --output $@ --top $(TOP) \
	  --def $(LAYOUT_DIR)/5_final.def,$(LAYOUT_DIR)/logs/6_fill.log)

# Further repair rounds on the final database with the parasitics of a
# newer sign-off run, for a layout that sign-off has read. The GDS is then
# made again from the repaired layout.
.PHONY: eco
eco: $(LAYOUT_DIR)/5_final.odb
	$(call logged,$(LAYOUT_ENV) ECO_FROM=$(LAYOUT_DIR)/5_final.odb $(PNR) flow/eco.tcl,$(LAYOUT_DIR)/logs/5_eco_signoff.log)
	$(call logged,env NETLIST=$(NETLIST) SDC=constraints/monsaraz_shift.sdc LAYOUT_DIR=$(LAYOUT_DIR) CORE_PERIOD=$(LAYOUT_PERIOD) \
	  ECO_FROM=$(LAYOUT_DIR)/5_final.odb $(PNR) flow/eco.tcl,$(LAYOUT_DIR)/logs/5_eco_signoff_shift.log)
	rm -f $(LAYOUT_DIR)/5_final_merged.gds $(LAYOUT_DIR)/5_final.gds
	$(MAKE) --no-print-directory gds

# LEF, netlist and SPEF per corner of the one layout, and for each grade
# the SDC per mode and Liberty per corner, beside the GDS
.PHONY: views
views: $(LAYOUT_DIR)/5_final.gds $(LAYOUT_DIR)/5_final.def
	$(call logged,$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl,$(VIEWS_DIR)/views.log)
	cp $(LAYOUT_DIR)/5_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/scan_chains.txt $(VIEWS_DIR)/$(TOP)_scan_chains.txt
	python3 scripts/scan_sequence.py --sequence $(SCAN_TEST) --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --netlist $(LAYOUT_DIR)/5_final.v --out $(VIEWS_DIR)/$(TOP)_scan_test.seq

# Layout picture of the README and the close views of the north supply
# pads for the sign-off record, from the final layout
STRAP_PICTURE ?= runs/signoff_final_strap
.PHONY: pictures
pictures: $(LAYOUT_DIR)/5_final.def
	env LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE_PNG=doc/layout.png \
	  STRAP_VDD_PNG=$(STRAP_PICTURE)_vdd_n.png STRAP_VSS_PNG=$(STRAP_PICTURE)_vss_n.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

# Picture of the spare-cell islands for the run record
-include scripts/island_picture.mk

# Pad list of the integration notes, from the final layout
REVISION ?= 2.0
.PHONY: pad-list
pad-list: $(LAYOUT_DIR)/5_final.def
	python3 scripts/pad_list.py --def $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	  --lib $(PDK_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	  --sdc constraints/monsaraz_environment.sdc --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --revision $(REVISION) --out doc/pad_list.rst

# ============================================================================
# Equivalence
# ============================================================================

# The last netlist of the integration flow: after placement with the scan
# chains stitched, written from the placed database
EQ_NETLIST := $(LAYOUT_DIR)/2_place.v

$(EQ_NETLIST): $(LAYOUT_DIR)/2_place.odb
	$(call logged,$(LAYOUT_ENV) $(PNR) tools/write_netlist.tcl,$(LAYOUT_DIR)/logs/2_place_netlist.log)

# Functional mode is compared: the scan outputs share the bitplane pads
.PHONY: equivalence equivalence-synth
equivalence: $(EQ_NETLIST) $(NETLIST)
	$(call logged,$(call EQUIV,EQ_FILES=$(SYNTH_DIR)/rtl_files.txt EQ_STAGES=$(SYNTH_DIR)/stages,\
	  $(EQ_NETLIST) $(EQ_DIR)/place "scan_en=0 test_mode=0"),$(EQ_DIR)/place.log)
	tail -n 1 $(EQ_DIR)/place.log

# The synthesized netlist, test mode included
equivalence-synth: $(NETLIST)
	$(call logged,$(call EQUIV,EQ_FILES=$(SYNTH_DIR)/rtl_files.txt EQ_STAGES=$(SYNTH_DIR)/stages,\
	  $(NETLIST) $(EQ_DIR)/synth "scan_en=0"),$(EQ_DIR)/synth.log)
	tail -n 1 $(EQ_DIR)/synth.log

# ============================================================================
# Checks
# ============================================================================

# Layout logs must show no unmatched constraint, unconstrained endpoint,
# illegal macro or unconnected supply
.PHONY: layout-gate
layout-gate: $(LAYOUT_DIR)/2_place.odb
	$(call logged,$(LAYOUT_ENV) $(PNR) tools/layout_gate.tcl,$(LAYOUT_DIR)/logs/2_place_gate.log)
	bash tools/layout_gate.sh $(LAYOUT_DIR)/logs/1_floorplan.log $(LAYOUT_DIR)/logs/2_place.log \
	  $(LAYOUT_DIR)/logs/2_place_gate.log

.PHONY: floorplan-check
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/2_place.def
floorplan-check: $(FLOORPLAN_DEF)
	$(call logged,$(LAYOUT_ENV) CHECK_DEF=$(FLOORPLAN_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl,$(LAYOUT_DIR)/logs/check_floorplan.log)
	tail -n 5 $(LAYOUT_DIR)/logs/check_floorplan.log

# The spare-cell items on three faults, each of which must fail its item
-include scripts/floorplan_faults.mk

# The final layout, with the faults, for the own checks of a sign-off
.PHONY: floorplan-check-final
floorplan-check-final: $(LAYOUT_DIR)/5_final.def
	$(MAKE) --no-print-directory floorplan-check floorplan-check-faults FLOORPLAN_DEF=$<

# The front checks of both grades: the bench at 6.666 ns and at 8.333 ns
.PHONY: front front-120
front:
	$(SIGNOFF) run $(CONFIG_150) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/front

front-120:
	$(SIGNOFF) run $(CONFIG_120) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/front120

.PHONY: early
early: $(LAYOUT_DIR)/2_place.def
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/2_place.def

# The clock check on a planted offset below its target
-include scripts/clock_faults.mk

# The load check on a planted pad over its tables
-include scripts/load_faults.mk

# TopMetal2 spacing beside wide lines, and the check on a planted pair
-include scripts/topmetal.mk

# Endpoint slack by class, every mode, at either period
-include scripts/trial.mk

# Gate-level scan, X-propagation and memory BIST runs
-include scripts/tests.mk

# BSDL check and board test runs
-include scripts/bscan.mk

# Equivalence proofs of surviving mutants
-include tools/mutants.mk

# Formal proofs of the output unit's and the band unit's surviving mutants
-include scripts/bpout_proof.mk
-include scripts/band_proof.mk

# Formal proofs of the dither lanes' error range
-include scripts/proofs.mk

# ============================================================================
# Continuous integration
# ============================================================================

CI_STEPS := tools bsr-check bsdl-check front front-120 bpout-proof bpout-variant-proof band-rdata-proof lane-proofs lane-proofs-negative synth place \
            layout-gate equivalence early floorplan-check

# Every step runs in order and is timed. A failed step fails the run, but
# the later steps still run, so that one run shows every finding.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); passed=0; failed=0; : > $(CI_DIR)/times.txt; \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  printf '%-16s %-7s %5d s\n' $$step $$result $$(( $$(date +%s) - begin )) >> $(CI_DIR)/times.txt; \
	done; \
	printf '%-16s %-7s %5d s\n' total "" $$(( $$(date +%s) - start )) >> $(CI_DIR)/times.txt; \
	cat $(CI_DIR)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# A clean build to GDS and hand-off views, the whole sign-off run of each
# grade on the same final layout, one after the other, and the project's
# own checks of that layout
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG_150) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_REPORT_150) || status=1; \
	$(SIGNOFF) run $(CONFIG_120) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_REPORT_120) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own checks of what the sign-off command does not measure.
# The clock and hold-buffer checks read the 150 MHz run's parasitics.
.PHONY: own-checks check-clocks check-loads check-hold
OWN_CHECKS ?= equivalence floorplan-check-final check-topmetal check-topmetal-faults check-clocks check-clocks-faults \
              check-loads check-loads-faults \
              check-hold scan-sim xprop-sim netlist-bist-sim scan-sim-sdf netlist-bist-sim-sdf board-test-sim board-test-sim-sdf check-views
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# Feed points of the supplies at the pads, for the sign-off configuration
.PHONY: power-sources
power-sources: $(LAYOUT_DIR)/5_final.def
	env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< openroad -no_splash -exit scripts/power_sources.tcl | grep '^sources\.'

# The views read back into static timing, each grade's SDC and Liberty
# against the slack of that grade's own sign-off run
.PHONY: check-views
check-views: CHECK_VIEWS_DIR ?= $(BUILD)/check_views
check-views:
	$(call logged,python3 scripts/check_views.py --views $(VIEWS_DIR) \
	  --grade $(TOP)150=$(SIGNOFF_REPORT_150) --grade $(TOP)=$(SIGNOFF_REPORT_120) \
	  --work $(CHECK_VIEWS_DIR),$(CHECK_VIEWS_DIR)/check_views.log)
	tail -n 26 $(CHECK_VIEWS_DIR)/check_views.log

check-clocks: $(LAYOUT_DIR)/5_final.def
	$(call logged,env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< PARASITICS_DIR=$(SIGNOFF_REPORT)/parasitics \
	  openroad -no_splash -exit scripts/check_clocks.tcl,$(LAYOUT_DIR)/logs/check_clocks.log)

# Every pin's load against its limit in the five modes at slow, typical and
# fast, on the layout's own parasitics. The output pads are held to the
# range of their tables, and only the three-state pads may be over it.
check-loads: $(LAYOUT_DIR)/5_final.def
	$(call logged,env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< openroad -no_splash -exit scripts/check_loads.tcl,$(LAYOUT_DIR)/logs/check_loads.log)
	grep -E '^(LOAD |FAIL |[0-9]+ passed)' $(LAYOUT_DIR)/logs/check_loads.log

check-hold: $(LAYOUT_DIR)/5_final.def
	$(call logged,env LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DEF=$< openroad -no_splash -exit scripts/check_hold_buffers.tcl,$(LAYOUT_DIR)/logs/check_hold.log)

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: tools
tools:
	@for command in $(TOOL_COMMANDS) $(SIGNOFF) openroad klayout python3 yosys sby yices-smt2 patch ghdl; do \
	  command -v $$command > /dev/null || { echo "missing command $$command"; exit 1; }; \
	done
	@echo "$(TOOL_VERSIONS)"

# Only this flow's folders: others keep their scratch work under build/
.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(addprefix $(BUILD)/synth_w,$(XPOSE_TRIAL)) $(BUILD)/xpose_trial.txt \
	  $(LAYOUT_DIR) $(VIEWS_DIR) $(EQ_DIR) $(CI_DIR)
