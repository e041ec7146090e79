# After global placement
source $::env(GAVARNIE_FLOW)/scan_stitch.tcl
source $::env(GAVARNIE_FLOW)/memory_buffers.tcl
