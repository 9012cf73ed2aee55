# Top global route: the shared stage, with repaired cells moved off the slices
# before each legalization
source $::env(FLOW_DIR)/block_edges.tcl
source $::env(FLOW_DIR)/global_route.tcl
