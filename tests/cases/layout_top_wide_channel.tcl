# A damaged top for check_layout: the north slice of the second column moved
# 4 um east, so the channel west of it is 4 um wider than planned
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_slice" && [string map {\\ {}} [$inst getName]] eq "g_slice\[2\].u_slice"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
    $inst setPlacementStatus FIRM
  }
}
