# ============================================================================
# flow.mk : tool commands and their options for the build
# ============================================================================

THREADS      := 4
PDK_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# ============================================================================
# Libraries
# ============================================================================

SRAM_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

# Slow corner, standard cells first since the first file sets the units
LIBS_SLOW := $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach cell,$(SRAM_CELLS),$(PDK_REF)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# ============================================================================
# Synthesis
# ============================================================================

# Cells that are only instantiated or inserted by hand, the platform's own
# list, and the physical cells that layout places
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_dl* sg13g2_sdf* sg13g2_ebufn_* \
                  sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*

SYNTH_SDC_DIR := /opt/signoff

# Notes of the run on cells, area and the slack estimated with layout wires
SYNTH_NOTES = grep -h -E '^Note: \[FLOW-04[0-6]\]'

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# $(1): SYNTH_FILES, SYNTH_SDC, SYNTH_OUT and SYNTH_XPOSE_WIDTH settings
SYNTH = env TMPDIR=/tmp \
        SYNTH_TOP=$(TOP) \
        SYNTH_THREADS=$(THREADS) \
        SYNTH_LIBS="$(LIBS_SLOW)" \
        SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
        SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
        SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
        $(1) gatesyn tools/synth.tcl

# ============================================================================
# Place and route
# ============================================================================

PNR_VERSION := $(shell laypnr --version 2>/dev/null)

PNR = env TMPDIR=/tmp QT_QPA_PLATFORM=offscreen \
      laypnr -no_splash -threads $(THREADS) -exit

# ============================================================================
# Equivalence
# ============================================================================

EQ_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(1): EQ_FILES and EQ_STAGES settings, $(2): netlist, output folder and
# constant inputs, as in tools/eqcheck.sh
EQUIV = env TMPDIR=/tmp \
          EQ_TOP=$(TOP) \
          EQ_THREADS=$(THREADS) \
          EQ_LIBS="$(LIBS_SLOW)" \
          EQ_CLOCKS="clk_core vid_clk tck" \
          EQ_BUDGET_S=1200 \
          $(1) bash tools/eqcheck.sh $(2)

# ============================================================================
# Simulation
# ============================================================================

SIM_VERSION := $(shell poppy --version 2>/dev/null)

# ============================================================================
# Tool set
# ============================================================================

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy
TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQ_VERSION) / $(SIM_VERSION)
