# Cells off the hardened blocks
# A repair can put a buffer on a long net where the net crosses a slice, tens of
# microns from the nearest row, beyond the legalizer's reach (DPL-0036). Such a
# cell is moved just past the nearest edge of the slice before legalization.
proc move_off_blocks {} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu 3.0]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend outlines [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set box [$inst getBBox]
    foreach outline $outlines {
      if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax] ||
          [$box yMax] <= [$outline yMin] || [$box yMin] >= [$outline yMax]} {
        continue
      }
      set x [$box xMin]
      set y [$box yMin]
      set width [$master getWidth]
      set height [$master getHeight]
      set moves [list \
        [list [expr {$x + $width - [$outline xMin] + $clearance}] [expr {[$outline xMin] - $clearance - $width}] $y] \
        [list [expr {[$outline xMax] - $x + $clearance}] [expr {[$outline xMax] + $clearance}] $y] \
        [list [expr {$y + $height - [$outline yMin] + $clearance}] $x [expr {[$outline yMin] - $clearance - $height}]] \
        [list [expr {[$outline yMax] - $y + $clearance}] $x [expr {[$outline yMax] + $clearance}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "block edges: $moved cells moved off the slices"
}

# Every legalization of the stage that sources this file that fails is tried
# again with such cells moved. Moving them always, before the legalizer ran,
# pushed 1,658 cells of the placed top into the channels and left another cell
# there unplaced.
if {[info commands detailed_placement_in_rows] eq ""} {
  rename detailed_placement detailed_placement_in_rows
  proc detailed_placement {args} {
    if {[catch {detailed_placement_in_rows {*}$args} message]} {
      puts "block edges: legalization failed ($message)"
      move_off_blocks
      detailed_placement_in_rows {*}$args
    }
  }
}
