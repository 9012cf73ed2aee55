# Top: the tag pool's cells spread after global placement
#
# The tag pool's AND-OR gates carry up to 51 signal pins per um2 of their own
# area, and at the common density its bins reached 16.6 to 17.6 pins per um2,
# where the detailed route left nearly all its markers. A second global
# placement of the pool alone does not serve: with the other cells held, the
# placer counts their area against the pool's target, drove the pool out of the
# spine and diverged, with a lower target density or with wider padding. The
# pool is instead scaled in x about its centre and in y away from its south
# rows, where it meets the south slices, into the free north half of the spine.
# Scaling keeps the cells' order, and the placement stage's legalizer takes the
# overlaps out.
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/4_global_place.odb

lassign $::env(PLACE_SPREAD) prefix x_scale y_scale
set block [ord::get_db_block]
set pool {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![string match $prefix* [$inst getName]]} continue
  lappend pool $inst
}
if {[llength $pool] == 0} {
  error "place_spread: no placed instance matches $prefix"
}

set xs [lmap inst $pool {lindex [$inst getLocation] 0}]
set ys [lmap inst $pool {lindex [$inst getLocation] 1}]
set x_centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y_south [tcl::mathfunc::min {*}$ys]
set y_north [tcl::mathfunc::max {*}$ys]
set core [$block getCoreArea]
foreach inst $pool x $xs y $ys {
  set x [expr {int($x_centre + ($x - $x_centre) * $x_scale)}]
  set y [expr {int($y_south + ($y - $y_south) * $y_scale)}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}
puts [format "place_spread: %d instances under %s, rows %.1f to %.1f um, scaled by %.2f in x and %.2f in y" \
  [llength $pool] $prefix [ord::dbu_to_microns $y_south] [ord::dbu_to_microns $y_north] $x_scale $y_scale]

write_db $out/4_spread.odb
