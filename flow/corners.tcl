# Slow and fast corners in one session, for the repairs after placement
source $::env(FLOW_DIR)/setup.tcl

# The memories have one typical view, which serves both corners. A hardened
# block brings a fast view of its own in FF_BLOCK_LIBS.
suppress_message STA 1111
set fast_blocks [expr {[info exists ::env(FF_BLOCK_LIBS)] ? $::env(FF_BLOCK_LIBS) : ""}]
foreach lib [concat $::env(FF_LIBS) $fast_blocks] {
  read_liberty $lib
}
if {$fast_blocks eq ""} {
  set fast_blocks $::env(BLOCK_LIBS)
}
define_scene ss -liberty [concat $::env(SS_LIBS) $::env(BLOCK_LIBS)]
define_scene ff -liberty [concat $::env(FF_LIBS) $fast_blocks]

# Repair cells. The delay cells are barred with the rest of *xp*, and hold repair
# after the tree needs them.
proc repair_cells {} {
  set_dont_use [get_lib_cells $::env(DONT_USE)]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

# M1 carries the cells' pins and rails only; clock nets keep to the upper layers.
proc routing_layers {} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  lassign [split $::env(ROUTING_LAYERS) -] bottom top
  set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
