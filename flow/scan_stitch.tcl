# Scan chains stitched by location after global placement
#
# The flops of each clock domain are cut into vertical stripes of equal count, one
# stripe a chain. A chain climbs the west half of its stripe and comes back down
# the east half, so that both of its ends lie near the south edge, and its scan
# ports then move along that edge to those ends. A synchroniser's first stage is
# always followed by its second stage, so that no chain ends on it and its output
# feeds no other flop.
#
# Chain sets come from SCAN_DOMAINS: a list of {clock_port first_port_bit count}.
set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[set term [$inst findITerm $pin]] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes buffers and tie cells that drive nothing once a port has left their net.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_bit {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name\[$index\]"
  }
  return $bterm
}

# Moves a scan port along the south edge to the free track nearest x, on the
# layer that it already has, so that the chain's first and last links stay short.
set taken {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [[$block getDieArea] yMin]} {
        dict set taken [[$box getTechLayer] getName],[$box xMin] 1
      }
    }
  }
}
proc move_to_chain {bterm x} {
  global taken
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set name [$layer getName]
  set pitch [expr {2 * [$layer getPitchX]}]
  set width [$box getDX]
  set height [$box getDY]
  set die [[ord::get_db_block] getDieArea]
  set offset [expr {[$box xMin] % $pitch}]
  set x [expr {$x - ($x % $pitch) + $offset}]
  dict unset taken $name,[$box xMin]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
      if {$candidate > [$die xMin] + $pitch && $candidate + $width < [$die xMax] - $pitch &&
          ![dict exists $taken $name,$candidate]} {
        dict set taken $name,$candidate 1
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer $candidate [$die yMin] [expr {$candidate + $width}] [expr {[$die yMin] + $height}]
        return
      }
    }
  }
}

# scan flops by clock root
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# Second stage of each synchroniser, by the names in the wrappers: meta is the
# first stage, and q (trf_sync2) or sync (trf_reset_sync) beside it the second.
set followers {}
set seconds {}
set stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [regexp {^(.*)/(meta|q|sync)(\$_[A-Z0-9_]+)?$} [$inst getName] -> prefix stage]} {
    dict set stages $prefix $stage $inst
  }
}
dict for {prefix found} $stages {
  if {![dict exists $found meta]} {
    continue
  }
  foreach stage {q sync} {
    if {[dict exists $found $stage]} {
      set second [dict get $found $stage]
      dict set followers [[dict get $found meta] getName] $second
      dict set seconds [$second getName] 1
    }
  }
}

set scan_enable [$block findNet scan_en]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set report [open $out/reports/scan_chains.txt w]
foreach domain $::env(SCAN_DOMAINS) {
  lassign $domain clock first count
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop is clocked from $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]

  set members [lmap member $members {
    if {[dict exists $seconds [[lindex $member 0] getName]]} continue
    set member
  }]
  set length [expr {int(ceil(double([llength $members]) / $count))}]
  if {$length + [dict size $seconds] > $::env(SCAN_MAX)} {
    error "scan_stitch: $clock needs chains of $length flops, over $::env(SCAN_MAX)"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach member [concat $up $down] {
      set inst [lindex $member 0]
      lappend order $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend order [dict get $followers [$inst getName]]
      }
    }

    set port [expr {$first + $chain}]
    set scan_in [port_bit scan_in $port]
    set scan_out [port_bit scan_out $port]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [[$inst findITerm QN] getNet]
    }
    # The chain's end reaches its port through an AND with scan_en, so that the
    # port holds 0 in functional mode: the last flop may have no reset, and an
    # unknown output after reset would reach the chip.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm Y] connect $gated
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $gated
    remove_dangling $old
    move_to_chain $scan_in [lindex [[lindex $order 0] getLocation] 0]
    move_to_chain $scan_out [lindex [[lindex $order end] getLocation] 0]
    puts $report "chain $port clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}

# A hardened slice keeps its own chains, which enter from the top's scan_in bits
# in the RTL; their ends go out on the same bits of scan_out.
if {[info exists ::env(SCAN_BLOCKS)]} {
  lassign $::env(SCAN_BLOCKS) block_master block_chains
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "scan_stitch: [$inst getName] has no slice index"
    }
    for {set chain 0} {$chain < $block_chains} {incr chain} {
      set term [$inst findITerm "scan_out\[$chain\]"]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "slice${index}_scan_out_$chain"]
        $term connect $net
      }
      set port [expr {$index * $block_chains + $chain}]
      set scan_out [port_bit scan_out $port]
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      remove_dangling $old
      set scan_in [port_bit scan_in $port]
      move_to_chain $scan_in [[[$inst findITerm "scan_in\[$chain\]"] getBBox] xMin]
      move_to_chain $scan_out [[$term getBBox] xMin]
      puts $report "chain $port inside [$inst getName] as its chain $chain"
    }
  }
}
close $report
puts "scan_stitch: chains written to $out/reports/scan_chains.txt"
