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
