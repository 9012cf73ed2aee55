# A damaged slice for check_floorplan: the west reorder-buffer bank turned to R0,
# so its pins face the die edge, and one payload pin moved to the north edge.
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set bank [$block findInst [lindex $banks 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {pay_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
