# Holds the placed slice and the flow settings to the floorplan and scan targets:
# utilization, keep-outs, pin sides, memory orientation, chains, routing layers.
# Run by openroad with the flow's settings in the environment; CASE may name a
# Tcl file that alters the database first, to show that a fault is caught.
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# flow settings
if {$::env(SLICE_UTILIZATION) != 54} {
  fail "slice utilization is set to $::env(SLICE_UTILIZATION)%, the target is 54%"
}
if {$::env(SLICE_ASPECT) != 1.6} {
  fail "slice aspect is set to $::env(SLICE_ASPECT), the target is 1.6"
}
if {$::env(SLICE_SCAN_MAX) > 500} {
  fail "chains may hold $::env(SLICE_SCAN_MAX) flops, the target is 500 at most"
}
if {[lindex [split $::env(SLICE_LAYERS) -] end] ne "M6"} {
  fail "slice routing layers are $::env(SLICE_LAYERS), the target ends at M6"
}
if {[lindex [split $::env(TOP_LAYERS) -] end] ne "M7"} {
  fail "top routing layers are $::env(TOP_LAYERS), the target ends at M7"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_floorplan: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline and utilization
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width / $height - 1.6) > 0.05} {
  fail [format "outline %.1f x %.1f um is %.2f:1, not 1.6:1" $width $height [expr {$width / $height}]]
}
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $::env(SLICE_UTILIZATION)) > $::env(SLICE_UTILIZATION_TOLERANCE)} {
  fail [format "placed utilization %.1f%%, target %s%% within %s points" $utilization \
    $::env(SLICE_UTILIZATION) $::env(SLICE_UTILIZATION_TOLERANCE)]
}

# memories: flush with the far (north) edge, reorder-buffer pairs facing
set buffers {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] != [$die yMax]} {
    fail "memory [$inst getName] is not flush with the north edge"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend buffers [list [$box xMin] $inst]
  }
}
if {[llength $macros] != 7 || [llength $buffers] != 4} {
  fail "expected 7 memories with 4 reorder-buffer banks, found [llength $macros] and [llength $buffers]"
}
set buffers [lsort -integer -index 0 $buffers]
foreach {west east} [lmap item $buffers {lindex $item 1}] {
  if {$west eq "" || $east eq ""} {
    break
  }
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "reorder-buffer pair [$west getName], [$east getName] is [$west getOrient], [$east getOrient], not MY, R0"
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < $::env(SLICE_LOGIC_CHANNEL)} {
    fail [format "channel between [$west getName] and [$east getName] is %.1f um" $gap]
  }
}

# keep-outs around the memories
set halo [ord::microns_to_dbu $::env(SLICE_HALO)]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}

# pins: signals on the south edge on M3 or M5, supplies on M6
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          fail "supply pin [$bterm getName] on $layer"
        }
      } elseif {[$box yMin] != [$die yMin] || $layer ni {M3 M5}} {
        fail "pin [$bterm getName] on $layer at y [um [$box yMin]], not on the south edge on M3 or M5"
      }
    }
  }
}

# nothing above M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        fail "[$net getName] has wiring on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains, traced from each scan_in through buffers and inverters; the
# next element of a chain is the one scan input that the net reaches through
# such cells, or else a scan output port (a port register also drives its port).
# A chain's last flop reaches its port through its output gate (an AND with scan_en).
proc next_in_chain {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match scan_out_gate_* [$inst getName]] && [[$term getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [list port $bterm]
      }
    }
  }
  return [expr {[llength $found] ? $found : $ports}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
set chained 0
set chains 0
set longest 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  incr chains
  set net [$scan_in getNet]
  set length 0
  set end ""
  set visited {}
  while {$end eq ""} {
    set steps [next_in_chain $net]
    if {[llength $steps] != 1} {
      set end [expr {[llength $steps] ? "[llength $steps] places" : ""}]
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
    } elseif {[dict exists $visited [$object getName]]} {
      break
    } else {
      dict set visited [$object getName] 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$end' after $length flops, not at scan_out\[$index\]"
  }
  if {$length > $::env(SLICE_SCAN_MAX)} {
    fail "chain $index holds $length flops"
  }
  set longest [expr {max($longest, $length)}]
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the $chains chains"
}

puts [format "check_floorplan: outline %.1f x %.1f um, utilization %.1f%%, %d chains, longest %d of %d flops" \
  $width $height $utilization $chains $longest $scan_flops]
if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK-FLOORPLAN FAIL: $failure"
  }
  exit 1
}
puts "CHECK-FLOORPLAN PASS"
