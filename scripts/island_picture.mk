# ============================================================================
# island_picture.mk : picture of the spare-cell islands
# ============================================================================

BUILD        ?= build
LAYOUT_DIR   ?= $(BUILD)/layout
PDK_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON_EXE   ?= python3

ISLAND_DEF ?= $(LAYOUT_DIR)/5_final.def
ISLAND_PNG ?= runs/signoff_release_1_4_islands.png

# Every SRAM of the kit is given, so that a macro changed in the floorplan
# needs no edit here
ISLAND_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef \
               $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(sort $(wildcard $(PDK_REF)/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef))

.PHONY: island-picture
island-picture: $(ISLAND_DEF) scripts/island_picture.py
	$(PYTHON_EXE) scripts/island_picture.py --def $(ISLAND_DEF) \
	  $(addprefix --lef ,$(ISLAND_LEFS)) --out $(ISLAND_PNG)
