# OpenROAD-flow-scripts configuration of gavarnie_ec on IHP SG13G2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Design
export DESIGN_NAME = gavarnie_ec
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/gavarnie_ec.sdc

# Memories
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis
# Hierarchical synthesis keeps each lane's registers apart, because flat
# synthesis merges equal registers across lanes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Hook scripts
export GAVARNIE_SDC = $(SDC_FILE)
export GAVARNIE_FLOW = $(PROJECT_DIR)/flow

# Stage settings
# Each stage's settings sit in a file of their own, so that a change redoes
# only that stage and the ones after it.
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/eco.mk
