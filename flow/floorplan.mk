# Floorplan settings of gavarnie_ec

# The die is fixed by floorplan.tcl once the scan flops are in, so this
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
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
