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

# Floorplan
# The die is sized by floorplan.tcl once the scan flops are in, so this
# utilization only seeds the first rows.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 10
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
# Placement is wire-driven: the scan chains are stitched and the memory
# outputs buffered only after it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_guard.tcl

# Clock tree
# Liberty allows a fanout of 8, so the leaf clusters stay at 8 and the root
# is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export GAVARNIE_SDC = $(SDC_FILE)
export GAVARNIE_FLOW = $(PROJECT_DIR)/flow

# Repair margins
# The estimates are scaled by corner as sign-off extracts (set_rc.tcl), and
# the ECO after routing repairs against extracted parasitics. Setup keeps
# 100 ps at global route for the spread between estimate and extraction on
# slow, heavily loaded nets, and hold keeps 30 ps.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.03

# Timing ECO on the routed database
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.02

# Routing
export MIN_ROUTING_LAYER = Metal2

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
