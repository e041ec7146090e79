# Placement settings of gavarnie_ec

# Placement is wire-driven: the scan chains are stitched and the memory
# outputs buffered only after it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_guard.tcl
