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

# ----------------------------------------------------------------------------
# ECO picture
# ----------------------------------------------------------------------------

ECO_ISLAND_DEF    ?= $(BUILD)/eco/layout/5_final.def
ECO_ISLAND_USED   ?= $(BUILD)/eco/map/spares_used.txt
ECO_ISLAND_NETS   ?= $(BUILD)/eco/map/changed_nets.txt
ECO_ISLAND_PNG    ?= runs/signoff_release_1_5_eco.png
ECO_ISLAND_WIDTH  ?= 900
ECO_ISLAND_WINDOW ?=

# The ECO layout and map are read as they stand and are not listed as
# prerequisites, so that drawing the picture cannot start the ECO route again
.PHONY: eco-island-picture
eco-island-picture: scripts/island_picture.py
	$(PYTHON_EXE) scripts/island_picture.py --def $(ECO_ISLAND_DEF) \
	  $(addprefix --lef ,$(ISLAND_LEFS)) \
	  --used $(ECO_ISLAND_USED) --nets $(ECO_ISLAND_NETS) --bounds none \
	  --width $(ECO_ISLAND_WIDTH) $(if $(ECO_ISLAND_WINDOW),--window $(ECO_ISLAND_WINDOW)) --out $(ECO_ISLAND_PNG)
