# Global placement, then scan stitching by location
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/3_pdn.odb

set_dont_use [get_lib_cells $::env(DONT_USE)]

# Density screens: the centre of the core between the memory columns, where the
# return path's units meet, overflowed global routing at the common density.
# Soft blockages over a share of each screen keep the placer's cells out of that
# share, and legalization may still use it.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc screen {x0 x1 y0 y1 share} {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu 4.0]
  set width [expr {int($pitch * $share)}]
  set screens 0
  for {set x $x0} {$x + $width <= $x1} {incr x $pitch} {
    set blockage [odb::dbBlockage_create $block $x $y0 [expr {$x + $width}] $y1]
    $blockage setSoft
    incr screens
  }
  puts "density screen: $screens soft blockages of [ord::dbu_to_microns $width] um every 4 um"
}

foreach {west east south north share} $::env(PLACE_SCREEN) {
  screen [expr {[$core xMin] + int(([$core xMax] - [$core xMin]) * $west)}] \
    [expr {[$core xMin] + int(([$core xMax] - [$core xMin]) * $east)}] \
    [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) * $south)}] \
    [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) * $north)}] $share
}

# Channel screens
# Every net of a reorder-buffer pair leaves its channel over the memories on M6
# or through the channel's south end, and M6 over the memories was full at
# global route. Clock nets to flops of other units placed in the channel then
# went round the memory (up to 400 um of wire, 330 ps of slew), so the placer
# keeps a share of each channel free.
if {$::env(PLACE_CHANNEL_SCREEN) ne ""} {
  set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list [[$inst getBBox] xMin] [$inst getBBox]
  }]]
  foreach {west east} $banks {
    set west [lindex $west 1]
    set east [lindex $east 1]
    screen [$west xMax] [$east xMin] [$west yMin] [$west yMax] $::env(PLACE_CHANNEL_SCREEN)
  }
}

# In timing mode the resizer runs virtually inside the placer only to weight
# nets; its real repair comes after stitching.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

# the chains' output gates join the supplies
global_connect

write_db $out/4_global_place.odb
