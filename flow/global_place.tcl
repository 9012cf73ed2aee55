# Global placement, then scan stitching by location
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/3_pdn.odb

set_dont_use [get_lib_cells $::env(DONT_USE)]

# Density screen: the centre of the core between the memory columns, where the
# return path's units meet, overflowed global routing at the common density.
# Soft blockages over a share of it keep the placer's cells out of that share,
# and legalization may still use it.
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[llength $::env(PLACE_SCREEN)]} {
  lassign $::env(PLACE_SCREEN) west east south north share
  set pitch [ord::microns_to_dbu 4.0]
  set width [expr {int($pitch * $share)}]
  set x0 [expr {[$core xMin] + int(([$core xMax] - [$core xMin]) * $west)}]
  set x1 [expr {[$core xMin] + int(([$core xMax] - [$core xMin]) * $east)}]
  set y0 [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) * $south)}]
  set y1 [expr {[$core yMin] + int(([$core yMax] - [$core yMin]) * $north)}]
  set screens 0
  for {set x $x0} {$x + $width <= $x1} {incr x $pitch} {
    set blockage [odb::dbBlockage_create $block $x $y0 [expr {$x + $width}] $y1]
    $blockage setSoft
    incr screens
  }
  puts "density screen: $screens soft blockages of [ord::dbu_to_microns $width] um every 4 um"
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
