# Bump sites of the top: each rail on a square pitch, the two rails interleaved
# by half a pitch in both directions, and the whole pattern centred on the die.
# Returns a flat list of x y pairs in um for VDD or VSS.
proc bump_sites {net width height pitch} {
  set half [expr {$pitch / 2.0}]
  set columns [expr {int(floor($width / $half))}]
  set rows [expr {int(floor($height / $half))}]
  set origin_x [expr {($width - ($columns - 1) * $half) / 2.0}]
  set origin_y [expr {($height - ($rows - 1) * $half) / 2.0}]
  set first [expr {$net eq "VDD" ? 0 : 1}]
  set sites {}
  for {set column $first} {$column < $columns} {incr column 2} {
    for {set row $first} {$row < $rows} {incr row 2} {
      lappend sites [expr {$origin_x + $column * $half}] [expr {$origin_y + $row * $half}]
    }
  }
  return $sites
}
