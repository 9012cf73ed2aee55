# Top placement: the shared stage, with repaired cells moved off the slices
# before each legalization (a wire buffer of the electrical repair stopped it
# with DPL-0036)
source $::env(FLOW_DIR)/block_edges.tcl
source $::env(FLOW_DIR)/place.tcl
