# Top global route: the shared stage, with repaired cells moved off the slices
# before each legalization
source $::env(FLOW_DIR)/block_edges.tcl
rename detailed_placement detailed_placement_in_rows
proc detailed_placement {args} {
  move_off_blocks
  detailed_placement_in_rows {*}$args
}
source $::env(FLOW_DIR)/global_route.tcl
