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
# CTS_LEAF_SPAN um; larger sets are cut in halves along their longer side.
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}
set leaf_limit [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]

# Word gates by location
# A word's flops sit beside the read logic of their bits, so the 8 or 15 flops
# of one slot-allocation gate spread over up to 170 um, often on both sides of a
# memory. The small tree that the tree builder puts under such a gate then runs
# 100 to 170 um between buffers, and those nets read up to 270 ps of slew at
# global route. Before the tree is built, each gate is copied once for every
# further group of its flops, and each copy, with the gate's own clock and
# enables, sits among its group.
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
  set parts [parts_of $sinks $memory_boxes $leaf_limit]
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

# Leaf nets by location
# The router keeps only the tree's inner nets on M4 to M6, and the nets into
# register clock pins take every layer. A leaf net whose flops lie on both sides
# of a memory, or far apart, went on M2 and M3 round the memory with up to 330 ps
# of slew. Such a net is split by the same groups as the gates, with a buffer
# for each further group fed from the same net as the original buffer. Inner
# nets are left whole: split near the root, they load the clock port's net.
set split_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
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
      set buffer [odb::dbInst_create $block $split_master clkbuf_split_[incr split_buffers]]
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
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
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

stage_report cts [list \
  clock_cells $clock_cells \
  insertion_ps_ss [format %.1f $slow_insertion] \
  insertion_ps_ff [format %.1f $fast_insertion] \
  hold_buffers $hold_buffers \
  setup_repair_cells [expr {$hold_before - $before}]]
# repair and hold cells join the supplies
global_connect
write_db $out/6_cts.odb
