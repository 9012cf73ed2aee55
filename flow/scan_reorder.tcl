# Scan chains restitched by clock leaf once the tree exists
#
# A leaf net is a tree buffer's net, or a word gate's net that has no tree. The
# flops of one leaf stay together in one chain, since a hop between two leaves
# is where skew breaks hold in shift mode. Leaves are dealt to the chains in
# the order of their mean x, as the stripes of the first stitching were, and a
# chain climbs its west half and comes back down its east half. Each chain
# keeps its ports, the net that feeds its first scan input and the path from
# its last flop to its scan output.
set block [ord::get_db_block]

proc scan_port_bit {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan_reorder: no port $name\[$index\]"
  }
  return $bterm
}

# The scan input fed from a net, through plain buffers; buffers passed are
# noted so that those left driving nothing can go.
proc next_scan_input {net buffers_name} {
  upvar $buffers_name buffers
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc remove_unloaded {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $buffers {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc count_hops {order} {
  set hops 0
  set previous ""
  foreach inst $order {
    set leaf [leaf_of $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

# The pin on a flop's output net that leads to the chain's scan output. A repair
# buffer on the way may also drive functional loads, and moving its input would
# move them with it, so such a buffer is passed and the pin below it taken.
proc tail_consumer {net port} {
  set target "scan_out\[$port\]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $target} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [tail_consumer $output $port] ne ""} {
        return $iterm
      }
      continue
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [tail_consumer $output $port]
    if {$below eq ""} {
      continue
    }
    if {[llength [$output getBTerms]] + [llength [$output getITerms]] == 2} {
      return $iterm
    }
    return $below
  }
  return ""
}

# The chains as restitched, in the stitching report's format, for the scan
# shift run on netlists from the tree onwards.
set reorder_report [open $out/reports/scan_chains_cts.txt w]
set reorder_hops_before 0
set reorder_hops_after 0
set reorder_removed 0
set reorder_longest 0
foreach domain $::env(SCAN_DOMAINS) {
  lassign $domain clock first count

  # chains as stitched, cut into units: a synchroniser's second stage stays
  # behind its first
  set buffers {}
  set heads {}
  set tails {}
  set units {}
  set total 0
  for {set port $first} {$port < $first + $count} {incr port} {
    set order {}
    set net [[scan_port_bit scan_in $port] getNet]
    set head ""
    while {[set iterm [next_scan_input $net buffers]] ne ""} {
      if {$head eq ""} {
        set head [$iterm getNet]
      }
      set inst [$iterm getInst]
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    }
    set tail [tail_consumer $net $port]
    if {$head eq "" || $tail eq ""} {
      error "scan_reorder: chain $port has no flop or does not reach its scan output"
    }
    lappend heads $head
    lappend tails $tail
    incr reorder_hops_before [count_hops $order]
    incr total [llength $order]
    foreach inst $order {
      if {[regexp {/(q|sync)(\$_[A-Z0-9_]+)?$} [$inst getName]] && [llength $units] &&
          [regexp {/meta(\$_[A-Z0-9_]+)?$} [[lindex $units end end] getName]]} {
        lset units end [concat [lindex $units end] [list $inst]]
        continue
      }
      lappend units [list $inst]
    }
  }

  # leaves with their mean place
  set leaves {}
  foreach unit $units {
    dict lappend leaves [leaf_of [lindex $unit 0]] $unit
  }
  set groups {}
  dict for {leaf members} $leaves {
    set flops 0
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      foreach inst $unit {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr flops
      }
    }
    lappend groups [list [expr {$sum_x / $flops}] [expr {$sum_y / $flops}] $flops $members]
  }

  # leaves dealt to the chains by mean x
  set length [expr {double($total) / $count}]
  set chains [lrepeat $count {}]
  set dealt 0
  foreach group [lsort -real -index 0 $groups] {
    set flops [lindex $group 2]
    set chain [expr {min($count - 1, int(($dealt + $flops / 2.0) / $length))}]
    lset chains $chain [concat [lindex $chains $chain] [list $group]]
    incr dealt $flops
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first + $chain}]
    set members [lindex $chains $chain]
    set flops 0
    foreach group $members {
      incr flops [lindex $group 2]
    }
    set west {}
    set east {}
    set seen 0
    foreach group $members {
      if {$seen < $flops / 2} {
        lappend west $group
      } else {
        lappend east $group
      }
      incr seen [lindex $group 2]
    }
    set order {}
    foreach {half direction} [list $west -increasing $east -decreasing] {
      foreach group [lsort -real $direction -index 1 $half] {
        set placed {}
        foreach unit [lindex $group 3] {
          lassign [[lindex $unit 0] getLocation] x y
          lappend placed [list $y $unit]
        }
        foreach entry [lsort -integer $direction -index 0 $placed] {
          lappend order {*}[lindex $entry 1]
        }
      }
    }
    if {![llength $order]} {
      error "scan_reorder: chain $port got no flop"
    }
    if {[llength $order] > $::env(SCAN_MAX)} {
      error "scan_reorder: chain $port has [llength $order] flops, over $::env(SCAN_MAX)"
    }
    set reorder_longest [expr {max($reorder_longest, [llength $order])}]

    # restitch: the old head net feeds the first flop, each flop the next, and
    # the last one the old path to the scan output
    set previous [lindex $heads $chain]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    incr reorder_hops_after [count_hops $order]
    puts $reorder_report "chain $port clock $clock flops [llength $order] first [[lindex $order 0] getName]\
      last [[lindex $order end] getName]"
  }
}
close $reorder_report
incr reorder_removed [remove_unloaded $buffers]
puts "scan_reorder: hops between clock leaves $reorder_hops_before before, $reorder_hops_after after;\
  longest chain $reorder_longest; $reorder_removed buffers removed"
