# Global placement, then scan stitching by location
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/3_pdn.odb

set_dont_use [get_lib_cells $::env(DONT_USE)]
# In timing mode the resizer runs virtually inside the placer only to weight
# nets; its real repair comes after stitching.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $out/4_global_place.odb
