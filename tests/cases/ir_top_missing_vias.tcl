# A damaged top for ir_drop: the vias from the M7 straps up to the M8 straps
# are left out over the west half, so the bumps there reach the slices and
# cells only through the M6 straps from the east
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMax] > $middle} {
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "ir_top_missing_vias: $removed vias removed"
