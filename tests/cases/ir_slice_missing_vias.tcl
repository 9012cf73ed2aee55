# A damaged slice for ir_drop: the via stacks from the M2 rails up to the M5
# straps, with their M3 and M4 pieces, are left out under the west half of the
# logic band below the memories, so the cells there draw their current along
# the rails. The band stops 5 um below the memories, whose keep-outs cut the
# rows beside them.
set block [ord::get_db_block]
set band [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band [expr {min($band, [[$inst getBBox] yMin] - [ord::microns_to_dbu 5.0])}]
  }
}
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $middle || [$box yMax] > $band} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {M2 M3 M4} && ([$box isVia] || $layer ne "M2")} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "ir_slice_missing_vias: $removed vias and stack pieces removed"
