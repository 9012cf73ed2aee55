# Opening of a routed database for the ECO stages with new cells
#
# Each stage reads its database with the clock tree taken as built, and either
# the routed extraction at both corners (for the cell repair, whose flavour
# swaps before it kept every wire) or the routing layers alone (for the route).
source $::env(FLOW_DIR)/stage_report.tcl

proc eco_open {checkpoint {spef ""}} {
  set ::clock_tree_built 1
  load_stage $checkpoint
  if {$spef ne ""} {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
}
