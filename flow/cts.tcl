# Clock tree, then setup and hold repair at the slow and fast corners together
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_procedures.tcl
load_stage $out/5_place.odb

repair_cells

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, where it is 19, and a tree sized for 51 comes out slow and deep.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder puts memories on a macro tree of their own, balanced apart
# from the registers. We take their clock pins off the tree here and hang them
# on the register tree afterwards.
set block [ord::get_db_block]
set root [$block findNet $::env(CTS_CLOCK_NET)]
set memory_pins {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $::env(MACROS)} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

# Sink groups of a clock net lie on one side of every memory and span at most
# a limit; larger sets are cut in halves along their longer side.
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}

# Word gates by location
# A word's flops sit beside the read logic of their bits, so the 8 or 15 flops
# of one slot-allocation gate spread over up to 170 um, often on both sides of a
# memory. The small tree that the tree builder puts under such a gate then runs
# 100 to 170 um between buffers, and those nets read up to 270 ps of slew at
# global route. Before the tree is built, each gate is copied once for every
# further group of its flops, and each copy, with the gate's own clock and
# enables, sits among its group. A gate's group spans at most CTS_GATE_SPAN um,
# since the gate drives its flops without buffers.
set gate_limit [ord::microns_to_dbu $::env(CTS_GATE_SPAN)]
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set parts [parts_of $sinks $memory_boxes $gate_limit]
  if {[llength $parts] > 1} {
    incr gate_copies [copy_gate $block $inst $parts]
  }
}
puts "clock tree: $gate_copies gate copies added"

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The tree builder gives the root net of every tree a double-spacing rule,
# also the roots of the small trees below the word gates. Only the main tree
# from the clock port keeps it.
set ndr_kept 0
set ndr_removed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[string match *$::env(CTS_CLOCK_NET) [$net getName]] || [$net getName] eq $::env(CTS_CLOCK_NET)} {
    incr ndr_kept
  } else {
    $net setNonDefaultRule NULL
    incr ndr_removed
  }
}
puts "clock tree: double-spacing rule kept on $ndr_kept nets, taken off $ndr_removed"

# Word gates without trees
# The tree builder gave every gate and gate copy a root and two leaf buffers,
# whatever its sinks, and most gates clock 2 to 10 flops within the leaf span.
# Those buffers filled the flop arrays where the detailed route failed. They are
# taken out: a gate with at most CTS_GATE_SINKS flops drives them itself, and a
# larger gate drives one buffer for each group of at most that many. The gates
# are sized for their loads further down.
proc tree_below {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set direct_gates {}
set buffered_gates {}
set tree_buffers 0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lassign [tree_below $gated] buffers sinks
  if {[llength $buffers]} {
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gated
    }
    set nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr tree_buffers [llength $buffers]
  }
  if {[llength $sinks] <= $::env(CTS_GATE_SINKS)} {
    lappend direct_gates $inst
    continue
  }

  set parts [list [lmap iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    list $iterm [expr {int($x)}] [expr {int($y)}]
  }]]
  while {[llength [lindex $parts 0]] > $::env(CTS_GATE_SINKS)} {
    set largest [lindex $parts 0]
    set parts [largest_first [concat [lrange $parts 1 end] [halves $largest [expr {[span_of $largest] - 1}]]]]
  }
  foreach members $parts {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_[incr gate_buffers]]
    set net [odb::dbNet_create $block clknet_gate_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    lassign [middle_of $members] iterm x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lappend buffered_gates $inst
}
puts "clock tree: [llength $direct_gates] gates drive their flops, [llength $buffered_gates] drive\
  $gate_buffers buffers, $tree_buffers tree buffers removed"

# The builder's delay buffers held the registers' tree back to the gates' trees
# as it had estimated them (six BUFx12 at the root of the registers' tree, about
# 150 ps at SS). They are taken out, and the tree is balanced from the timer's
# arrivals once the gates are sized.
set removed_delays [remove_delay_buffers $block]
puts "clock tree: $removed_delays delay buffers of the tree builder removed"

# Leaf nets by location
# The router keeps only the tree's inner nets on M4 to M6, and the nets into
# register clock pins take every layer. A leaf net whose flops lie on both sides
# of a memory, or far apart, went on M2 and M3 round the memory with up to 330 ps
# of slew. Such a net is split into groups as the gates are, at CTS_LEAF_SPAN,
# with a buffer for each further group fed from the same net as the original
# buffer. Inner nets are left whole: split near the root, they load the clock
# port's net.
set leaf_limit [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
    lappend sinks $iterm
  }
  if {!$registers} {
    continue
  }
  set parts [parts_of $sinks $memory_boxes $leaf_limit]
  if {[llength $parts] < 2} {
    continue
  }
  incr split_nets
  set input_net [[[$driver getInst] findITerm A] getNet]
  foreach members $parts {
    lassign [middle_of $members] iterm x y
    if {$members eq [lindex $parts 0]} {
      set buffer [$driver getInst]
    } else {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_[incr split_buffers]]
      set part_net [odb::dbNet_create $block clknet_split_$split_buffers]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $part_net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $part_net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "clock tree: $split_nets leaf nets split, $split_buffers buffers added"

# Each memory gets a buffer of its own, fed from the net one level above the
# nearest register leaf, so that it sees the registers' edge without loading a
# leaf. The buffer sits halfway between that net's driver and the clock pin at
# the memory's far corner, which would otherwise stretch the feed net by up to
# 70 um (140 ps of slew at global route). Leaves are the nets reached from the clock port
# through tree buffers alone that drive register clock pins.
proc ungated_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [ungated_leaves $root]
set memories 0
foreach iterm $memory_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 1e12
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_[incr memories]]
  set net [odb::dbNet_create $block clknet_memory_$memories]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  $buffer setLocation [expr {int(($x + $feed_x) / 2)}] [expr {int(($y + $feed_y) / 2)}]
  $buffer setPlacementStatus PLACED
  puts [format "memory clock: %s from %s through %s" $name [$feed getName] [$buffer getName]]
}
global_connect

source $::env(FLOW_DIR)/scan_reorder.tcl

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement

# Gate sizes
# Each gate is sized up until the slew at each of its loads stays within
# CTS_GATE_SLEW_PS at SS on placement estimates. The router takes the nets into
# register clock pins on every layer, so these estimates take the clock wires on
# CTS_GATE_WIRE_LAYER. Where the largest size cannot hold the target, the loads
# are cut in two and the second half gets a copy of the gate on the same clock
# net. A buffer there would make the gate's flops late. The halves are sized
# again from the smallest size.
set_wire_rc -clock -layer $::env(CTS_GATE_WIRE_LAYER)
estimate_parasitics -placement
set slow_scene [list [sta::find_scene ss]]
proc worst_slew {net} {
  upvar #0 slow_scene slow_scene
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach vertex [[get_pins [pin_name $iterm]] vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $slow_scene max 0 1])}]
      }
    }
  }
  return $worst
}

proc gate_master {gate drive} {
  regexp {^ICGx[0-9]+(_.*)$} [[$gate getMaster] getName] -> suffix
  return [[ord::get_db] findMaster ICG$drive$suffix]
}

# Gates still over the slew target after sizing
proc size_gates {gates} {
  set drives {x1 x2 x3 x4 x5}
  foreach drive [lrange $drives 1 end] {
    set over {}
    foreach gate $gates {
      if {[worst_slew [[$gate findITerm GCLK] getNet]] > $::env(CTS_GATE_SLEW_PS)} {
        $gate swapMaster [gate_master $gate $drive]
        lappend over $gate
      }
    }
    estimate_parasitics -placement
    puts "clock tree: [llength $over] gates sized to $drive"
    set gates $over
  }
  return [lmap gate $gates {
    if {[worst_slew [[$gate findITerm GCLK] getNet]] <= $::env(CTS_GATE_SLEW_PS)} continue
    set gate
  }]
}

set split {}
set split_gates 0
foreach gate [size_gates [concat $direct_gates $buffered_gates]] {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  set parts [largest_first [halves $members [expr {[span_of $members] - 1}]]]
  if {[llength $parts] < 2} {
    continue
  }
  $gate swapMaster [gate_master $gate x1]
  lappend split $gate
  incr split_gates
  for {set copy [copy_gate $block $gate $parts split]} {$copy > 0} {incr copy -1} {
    set inst [$block findInst [$gate getName]_split$copy]
    lappend split $inst
    if {$gate in $direct_gates} {
      lappend direct_gates $inst
    } else {
      lappend buffered_gates $inst
    }
  }
}
global_connect
estimate_parasitics -placement
set gates_over [llength [size_gates $split]]
puts "clock tree: $split_gates gates split, $gates_over still over the slew target"
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Balance
# Without the builder's delay buffers the registers' tree comes early, a gate
# with buffers comes late, and the gates' loads spread the rest. The gates'
# tree itself reaches every gate within about 30 ps. The target is the mean
# arrival of the flops that gates drive themselves, at SS and at FF, and every
# group more than CTS_BALANCE_PS early gets a delay chain ahead of it: the
# registers' tree at its root, the gates of one leaf of the gates' tree ahead
# of that leaf's buffer, or else a gate alone. Later groups are left as they
# are.
set delay_steps {}
foreach {master slow fast} $::env(CTS_DELAY_CELLS) {
  dict set delay_steps $master [list $slow $fast]
}
set delay_buffers 0
set tolerance $::env(CTS_BALANCE_PS)

proc gate_above {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

proc gates_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr count
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      incr count [gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $count
}

# The highest buffer inputs below a net with no gate under them, by net
proc register_branches {net} {
  set branches {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    if {[gates_below $below]} {
      set branches [dict merge $branches [register_branches $below]]
    } else {
      dict lappend branches [$net getName] [pin_name $iterm]
    }
  }
  return $branches
}

# Flop arrivals in ps at SS and FF, by the gate above them ("" for the
# registers' tree)
proc read_arrivals {} {
  upvar #0 slow_arrivals slow fast_arrivals fast
  set slow {}
  set fast {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies $::env(CTS_CLOCK_NET)] {
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend slow $key [sta::time_sta_ui [dict get $corners ss]]
    dict lappend fast $key [sta::time_sta_ui [dict get $corners ff]]
  }
}

proc report_balance {} {
  upvar #0 slow_arrivals slow fast_arrivals fast
  read_arrivals
  set means [lmap {gate values} [dict remove $slow ""] {mean $values}]
  puts [format "clock balance: registers' tree %.1f ps at SS, %.1f ps at FF; gated flops %.1f and %.1f ps,\
    gate means %.1f to %.1f ps at SS" [mean [dict get $slow ""]] [mean [dict get $fast ""]] \
    [mean [concat {*}[dict values [dict remove $slow ""]]]] [mean [concat {*}[dict values [dict remove $fast ""]]]] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

report_balance
set target_slow {}
set target_fast {}
foreach gate $direct_gates {
  if {[dict exists $slow_arrivals [$gate getName]]} {
    lappend target_slow {*}[dict get $slow_arrivals [$gate getName]]
    lappend target_fast {*}[dict get $fast_arrivals [$gate getName]]
  }
}
set target_slow [mean $target_slow]
set target_fast [mean $target_fast]
puts [format "clock balance: target %.1f ps at SS, %.1f ps at FF" $target_slow $target_fast]

# groups: {pins slow fast}
set early {}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $slow_arrivals [$inst getName]]} {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
}
dict for {net gates} $leaves {
  set slow {}
  set fast {}
  foreach gate $gates {
    lappend slow {*}[dict get $slow_arrivals [$gate getName]]
    lappend fast {*}[dict get $fast_arrivals [$gate getName]]
  }
  set driver [$net getFirstOutput]
  if {[mean $slow] < $target_slow - $tolerance && $driver ne "NULL" &&
      [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == [llength $gates] + 1} {
    lappend early [list [list [pin_name [[$driver getInst] findITerm A]]] \
      [expr {$target_slow - [mean $slow]}] [expr {$target_fast - [mean $fast]}]]
    continue
  }
  foreach gate $gates {
    set slow [mean [dict get $slow_arrivals [$gate getName]]]
    if {$slow < $target_slow - $tolerance} {
      lappend early [list [list [pin_name [$gate findITerm CLK]]] \
        [expr {$target_slow - $slow}] [expr {$target_fast - [mean [dict get $fast_arrivals [$gate getName]]]}]]
    }
  }
}
set register_slow [mean [dict get $slow_arrivals ""]]
if {$register_slow < $target_slow - $tolerance} {
  foreach pins [dict values [register_branches $root]] {
    lappend early [list $pins [expr {$target_slow - $register_slow}] \
      [expr {$target_fast - [mean [dict get $fast_arrivals ""]]}]]
  }
}

# Every group is read before the first chain goes in, since the timer's
# arrivals are stale after an edit until the next full update.
foreach group $early {
  insert_chain {*}$group
}
estimate_parasitics -placement
puts "clock balance: [llength $early] groups delayed by $delay_buffers buffers"
report_balance

# The mean arrival has moved, so the port budgets are read again.
read_sdc_strict $::env(SDC)
estimate_parasitics -placement

set clock_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk*]]
set slow_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ss]
set fast_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ff]
report_clock_skew -setup -scenes ss > $out/reports/cts_clock.txt
report_clock_skew -hold -scenes ff >> $out/reports/cts_clock.txt
report_clock_latency -scenes {ss ff} >> $out/reports/cts_clock.txt

# Setup repair stops after a fixed number of moves: a miss that the RTL causes is
# left to the RTL. Hold repair stops at its buffer budget without failing the
# stage, and what it leaves shows in the report.
detailed_placement
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
set hold_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $hold_before}]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set gate_sizes {}
foreach gate $direct_gates {
  regexp {^ICG(x[0-9]+)_} [[$gate getMaster] getName] -> drive
  dict incr gate_sizes $drive
}
stage_report cts [list \
  clock_cells $clock_cells \
  insertion_ps_ss [format %.1f $slow_insertion] \
  insertion_ps_ff [format %.1f $fast_insertion] \
  direct_gates [llength $direct_gates] \
  direct_gate_sizes [lsort -stride 2 $gate_sizes] \
  split_gates $split_gates \
  gates_over_slew $gates_over \
  gate_buffers $gate_buffers \
  tree_buffers_removed [expr {$tree_buffers + $removed_delays}] \
  delay_buffers $delay_buffers \
  hold_buffers $hold_buffers \
  setup_repair_cells [expr {$hold_before - $before}]]
# repair and hold cells join the supplies
global_connect
write_db $out/6_cts.odb
