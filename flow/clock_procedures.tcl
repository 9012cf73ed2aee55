# Clock-tree procedures shared by the slice's and the top's tree stages

# Sink groups
# A member is a sink pin with its location in database units.
proc span_of {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc halves {members limit} {
  if {[llength $members] < 2 || [span_of $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 $middle-1] $limit] [halves [lrange $sorted $middle end] $limit]]
}

proc largest_first {parts} {
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
}

# Groups of sink pins that lie on one side of every memory box and span at most
# limit, largest first
proc parts_of {iterms boxes limit} {
  set sides [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set side {}
    foreach box $boxes {
      if {$y < [$box yMin]} {
        lappend side south
      } elseif {$x < [$box xMin]} {
        lappend side west
      } else {
        lappend side east
      }
    }
    dict lappend sides $side [list $iterm [expr {int($x)}] [expr {int($y)}]]
  }
  set parts {}
  foreach members [dict values $sides] {
    lappend parts {*}[halves $members $limit]
  }
  return [largest_first $parts]
}

# The member nearest the middle of a group
proc middle_of {members} {
  set middle_x 0.0
  set middle_y 0.0
  foreach member $members {
    set middle_x [expr {$middle_x + [lindex $member 1] / double([llength $members])}]
    set middle_y [expr {$middle_y + [lindex $member 2] / double([llength $members])}]
  }
  return [lrange [lindex [lsort -real -index 0 [lmap member $members {
    list [expr {abs([lindex $member 1] - $middle_x) + abs([lindex $member 2] - $middle_y)}] {*}$member
  }]] 0] 1 end]
}

# Gate copies
# The gate keeps the first group and is moved among it. Each further group gets
# a copy with the gate's clock and enables, placed among its members and named
# after the gate with the label and a number. Returns the number of copies.
proc copy_gate {block inst parts {label copy}} {
  set master [$inst getMaster]
  set gated [[$inst findITerm GCLK] getNet]
  set copy 0
  foreach members $parts {
    lassign [middle_of $members] iterm x y
    if {$members eq [lindex $parts 0]} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_$label[incr copy]"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$gated getName]_$label$copy"]
      $part_net setSigType CLOCK
      [$gate findITerm GCLK] connect $part_net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $part_net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  return $copy
}

# A buffer replaced by a wire
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The tree builder's own delay buffers (delaybuf_*)
proc remove_delay_buffers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    bypass_buffer $inst
    incr removed
  }
  return $removed
}

# Delay chains
# delay_steps holds each chain cell with its delay per stage at SS and FF (ps),
# and delay_buffers counts the cells put in.
proc delay_ahead_of {pins master} {
  upvar #0 delay_buffers delay_buffers
  incr delay_buffers
  set pins [lmap pin $pins {string map {\\ {}} $pin}]
  lassign [[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getInst] getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_delay_$delay_buffers -net_name clknet_delay_$delay_buffers
}

# A chain of regular-Vt buffers slows down more from FF to SS than the tree,
# whose wires do not, and a chain of SLVT buffers less. Each chain mixes the two
# so that it matches the delay wanted at SS and at FF together (ps).
proc delay_chain {slow fast} {
  upvar #0 delay_steps delay_steps
  lassign [dict keys $delay_steps] first second
  lassign [dict get $delay_steps $first] first_slow first_fast
  lassign [dict get $delay_steps $second] second_slow second_fast
  set best {0 0}
  set best_miss [expr {max(abs($slow), abs($fast))}]
  for {set i 0} {$i * $first_slow < $slow + $first_slow} {incr i} {
    for {set j 0} {$i * $first_slow + $j * $second_slow < $slow + $second_slow} {incr j} {
      set miss [expr {max(abs($slow - $i * $first_slow - $j * $second_slow), \
        abs($fast - $i * $first_fast - $j * $second_fast)) + 0.5 * ($i + $j)}]
      if {$miss < $best_miss} {
        set best [list $i $j]
        set best_miss $miss
      }
    }
  }
  return [concat [lrepeat [lindex $best 0] $first] [lrepeat [lindex $best 1] $second]]
}

proc insert_chain {pins slow fast} {
  set chain [delay_chain $slow $fast]
  foreach master $chain {
    delay_ahead_of $pins $master
  }
  return [llength $chain]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
