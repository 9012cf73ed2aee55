# Top clock tree: the top's registers on one tree, the slices on a branch of their
# own that reaches each slice's clock pin early by the slice's insertion delay
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/block_edges.tcl
source $::env(FLOW_DIR)/clock_procedures.tcl
source $::env(FLOW_DIR)/port_registers.tcl
load_stage $out/5_place.odb

repair_cells
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]

# Each slice clock pin is fed by its own clock gate at the end of the slice branch.
set slice_pins {}
set slice_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_slice"} {
    set pin [$inst findITerm core_clk]
    lappend slice_pins $pin
    lappend slice_gates [[[$pin getNet] getFirstOutput] getInst]
  }
}

# The register tree is built as in the slice, with the slice gates off it.
set port_net [$block findNet $::env(CTS_CLOCK_NET)]
foreach gate $slice_gates {
  [$gate findITerm CLK] disconnect
}

# Top gates by location
# A top gate stands beside its enable logic, and the tree below it spans as far
# as its registers do (690 um for the active gate), so gated registers came up
# to 560 ps after the ungated ones at SS. Before the tree is built, each gate is
# copied once for every further group of its registers, as in the slice, and
# each copy, with the gate's own clock and enables, sits among its group. Gates
# behind another gate go first, so that their copies are grouped with the
# registers of the gate above.
set gate_limit [ord::microns_to_dbu $::env(TOP_CTS_GATE_SPAN)]

proc gate_depth {inst} {
  set depth 0
  while {1} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    set inst [$driver getInst]
    incr depth
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $slice_gates} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set gate_copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set members {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  set parts [largest_first [halves $members $gate_limit]]
  if {[llength $parts] > 1} {
    incr gate_copies [copy_gate $block $inst $parts]
  }
}
puts "clock tree: $gate_copies gate copies added"

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# The tree builder takes each clock gate for a macro and holds the ungated
# registers back to the gates' trees with delay buffers of its own (delaybuf_*).
# Its estimate of those trees was off by up to 130 ps on this top, so the buffers
# are taken out again and the levels are balanced below from the timer's arrivals.
set removed [remove_delay_buffers $block]
puts "clock tree: $removed delay buffers of the tree builder removed"

# The tree builder copies gates whose registers lie far apart and names each copy
# after the gate's path with a bare divider (clone_1_u_desc_steer/u_port_gate/u_icg).
# Where the SPEF is read, such a name is taken for hierarchy and its parasitics
# are lost, so the divider is escaped as in every other flat name.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first "/" $name] >= 0 && [string first "\\/" $name] < 0} {
    $object rename [string map {/ \\/} $name]
    incr renamed
  }
}
puts "clock tree: $renamed copied gate names escaped"

# The builder's clock-net repair buffers the port's long net to the roots with
# data buffers (wire19352 to wire19354 on the core clock in run top, f9e8302).
# They are taken out again, and the trunk below replaces them.
set port_buffers 0
foreach clock_net [list $::env(CTS_CLOCK_NET) fabric_clk] {
  set net [$block findNet $clock_net]
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
        continue
      }
      bypass_buffer $inst
      incr port_buffers
      set found 1
      break
    }
  }
}
puts "clock tree: $port_buffers wire buffers taken off the clock ports"

# Trunks
# The builder puts each clock's root at the centroid of its registers and leaves
# the port to drive it over one long net (the fabric clock's root input had
# 346 ps of slew at SS in the same run). Each root is fed by a trunk of clock
# buffers instead, one beside the port and then one every TOP_CTS_TRUNK_STEP um,
# up the port's channel to the root's height and across, wherever rows allow.
proc trunk_points {x0 y0 x1 y1 step} {
  set legs [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  set points [list [list $x0 [expr {$y0 + 1.0}]]]
  set travelled 0.0
  set next $step
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    while {$next < $travelled + $length} {
      set part [expr {($next - $travelled) / $length}]
      lappend points [list [expr {$ax + $part * ($bx - $ax)}] [expr {$ay + $part * ($by - $ay)}]]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $points
}

# A point that no row covers, such as the margin under a slice, gets no buffer.
proc on_rows {x y} {
  upvar block block
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set trunk_buffers 0
foreach clock_net [list $::env(CTS_CLOCK_NET) fabric_clk] {
  set net [$block findNet $clock_net]
  set port_box [[lindex [[$block findBTerm $clock_net] getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [$port_box xCenter]]
  set port_y [ord::dbu_to_microns [$port_box yCenter]]
  set loads {}
  set root_x 0.0
  set root_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set root_x [expr {$root_x + [ord::dbu_to_microns $x]}]
      set root_y [expr {$root_y + [ord::dbu_to_microns $y]}]
      lappend loads $iterm
    }
  }
  set root_x [expr {$root_x / [llength $loads]}]
  set root_y [expr {max($root_y / [llength $loads], $port_y + 1.0)}]
  set feed $net
  set placed 0
  foreach point [trunk_points $port_x $port_y $root_x $root_y $::env(TOP_CTS_TRUNK_STEP)] {
    lassign $point x y
    if {![on_rows $x $y]} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_trunk_${clock_net}_$placed]
    set output [odb::dbNet_create $block clknet_trunk_${clock_net}_$placed]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set feed $output
    incr placed
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  incr trunk_buffers $placed
  puts [format "clock tree: trunk of %d buffers from the %s port to (%.1f, %.1f) um" $placed $clock_net \
    $root_x $root_y]
}

# Slice branch: a trunk from the clock port up the channel to the spine, then
# along the spine to a driver at each column, which feeds the column's two gates.
set port_box [[lindex [[$block findBTerm $::env(CTS_CLOCK_NET)] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [$port_box xCenter]]
set spine_y 0
foreach gate $slice_gates {
  set spine_y [expr {$spine_y + [ord::dbu_to_microns [lindex [$gate getLocation] 1]] / [llength $slice_gates]}]
}
proc branch_buffer {name x y feed} {
  upvar block block buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_slices_$name]
  set net [odb::dbNet_create $block clknet_slices_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
set net [branch_buffer root $trunk_x 1.0 $port_net]
set net [branch_buffer channel $trunk_x [expr {$spine_y / 2}] $net]
set spine_net [branch_buffer spine $trunk_x $spine_y $net]
set columns {}
foreach gate $slice_gates {
  dict lappend columns [lindex [$gate getLocation] 0] $gate
}
dict for {x gates} $columns {
  set column_x [ord::dbu_to_microns $x]
  set feed $spine_net
  # Repeaters every TOP_CTS_TRUNK_STEP um along the spine. With a repeater
  # only past 200 um, spine nets of up to 137 um read 193 ps of slew at SS on
  # placement estimates.
  set repeaters [expr {int(abs($column_x - $trunk_x) / $::env(TOP_CTS_TRUNK_STEP))}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set x [expr {$trunk_x + ($column_x - $trunk_x) * $i / ($repeaters + 1)}]
    set feed [branch_buffer [format "spine_%.0f_%d" $column_x $i] $x $spine_y $feed]
  }
  set net [branch_buffer [format "column_%.0f" $column_x] $column_x $spine_y $feed]
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
}
global_connect
detailed_placement

# Balance
# The registers under each clock gate, and those on the port's own tree, are
# brought to one arrival at both corners, deepest gates first. The top's tree
# then ends as early as its latest gate group allows. A slice whose registers
# come later than that delays the whole top tree, and an earlier one gets a
# delay chain ahead of its gate.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement

# Slice gate sizes
# An ICGx1 gave each slice's clock pin 187 ps of slew at SS (run top, acf5398), and
# the slice's view turns a slow clock edge into later outputs. Each slice gate
# takes the smallest size that holds its pin within CTS_GATE_SLEW_PS.
foreach gate $slice_gates pin $slice_pins {
  set pin_name [format %s/core_clk [[$pin getInst] getName]]
  regexp {^ICGx[0-9]+(_.*)$} [[$gate getMaster] getName] -> flavour
  foreach drive {x2 x3 x4 x5} {
    if {[get_property [get_pins $pin_name] slew_max] <= $::env(CTS_GATE_SLEW_PS)} {
      break
    }
    $gate swapMaster [[ord::get_db] findMaster ICG$drive$flavour]
    estimate_parasitics -placement
  }
  puts [format "clock tree: %s is %s, %.1f ps at %s" [$gate getName] [[$gate getMaster] getName] \
    [get_property [get_pins $pin_name] slew_max] $pin_name]
}

set delay_steps {}
foreach {master slow fast} $::env(TOP_CTS_DELAY_CELLS) {
  dict set delay_steps $master [list $slow $fast]
}
set delay_buffers 0
# A clock net is pure when everything below it through buffers is a register.
proc pure {net} {
  upvar #0 purity purity
  if {[dict exists $purity $net]} {
    return [dict get $purity $net]
  }
  set result 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      set result 0
      break
    }
    if {[string match BUF* [$master getName]]} {
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below ne "NULL" && ![pure $below]} {
        set result 0
        break
      }
    }
  }
  dict set purity $net $result
  return $result
}

# The gate above a clock pin (or "port"), and the highest pin on the way up whose
# net is shared with other branches
proc source_of {iterm} {
  set branch ""
  while {1} {
    set net [$iterm getNet]
    if {$branch eq "" && ![pure $net]} {
      set branch $iterm
    }
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$inst eq "" || [string match ICG* [[$inst getMaster] getName]]} {
      if {$branch eq ""} {
        set branch $iterm
      }
      return [list [expr {$inst eq "" ? "port" : [$inst getName]}] $branch]
    }
    set iterm [$inst findITerm A]
  }
}

set top_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $slice_gates} {
    lappend top_gates $inst
  }
}

# Register arrivals in ps at SS (groups) and FF (fast_groups), by the gate above
# them; each gate's parent
proc read_groups {} {
  upvar #0 purity purity top_gates top_gates groups groups fast_groups fast_groups branches branches \
    parents parents
  set purity {}
  set groups {}
  set fast_groups {}
  set branches {}
  set parents {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies $::env(CTS_CLOCK_NET)] {
    lassign [source_of [sta::sta_to_db_pin $pin]] source branch
    dict lappend groups $source [sta::time_sta_ui [dict get $corners ss]]
    dict lappend fast_groups $source [sta::time_sta_ui [dict get $corners ff]]
    set name [pin_name $branch]
    if {![dict exists $branches $source] || $name ni [dict get $branches $source]} {
      dict lappend branches $source $name
    }
  }
  foreach gate $top_gates {
    dict set parents [$gate getName] [lindex [source_of [$gate findITerm CLK]] 0]
  }
}

# every register arrival under a group, its own and its gates', at one corner
proc arrivals_under {group table} {
  upvar #0 $table arrivals parents parents
  set found [expr {[dict exists $arrivals $group] ? [dict get $arrivals $group] : {}}]
  dict for {gate parent} $parents {
    if {$parent eq $group} {
      lappend found {*}[arrivals_under $gate $table]
    }
  }
  return $found
}

proc depth_of {group} {
  upvar #0 parents parents
  set depth 0
  while {$group ne "port"} {
    set group [dict get $parents $group]
    incr depth
  }
  return $depth
}

# The members of a group are its own registers and each gate below it. All meet
# the latest member at SS. At FF each member's chain can add between its SS
# delay times the lower and the higher ratio of the two cells, and the target
# lies midway between the latest least arrival and the earliest most one.
proc level_group {owner} {
  upvar #0 groups groups fast_groups fast_groups branches branches parents parents delay_steps delay_steps
  set members {}
  if {[dict exists $groups $owner]} {
    set pins {}
    foreach pin [dict get $branches $owner] {
      dict lappend pins [get_full_name [get_nets -of_objects [get_pins [string map {\\ {}} $pin]]]] $pin
    }
    lappend members [list [mean [dict get $groups $owner]] [mean [dict get $fast_groups $owner]] [dict values $pins]]
  }
  dict for {gate parent} $parents {
    set under [arrivals_under $gate groups]
    if {$parent eq $owner && [llength $under]} {
      lappend members [list [mean $under] [mean [arrivals_under $gate fast_groups]] [list [list $gate/CLK]]]
    }
  }
  if {[llength $members] < 2} {
    return 0
  }
  set ratios [lsort -real [lmap {slow fast} [concat {*}[dict values $delay_steps]] {expr {$fast / $slow}}]]
  set target [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
  set least [tcl::mathfunc::max {*}[lmap member $members {
    expr {[lindex $member 1] + [lindex $ratios 0] * ($target - [lindex $member 0])}}]]
  set most [tcl::mathfunc::min {*}[lmap member $members {
    expr {[lindex $member 1] + [lindex $ratios end] * ($target - [lindex $member 0])}}]]
  set fast_target [expr {($least + $most) / 2}]
  if {$least > $most} {
    puts [format "clock balance: %s, FF arrivals %.1f ps apart at best" $owner [expr {$least - $most}]]
  }
  set added 0
  foreach member $members {
    lassign $member slow fast nets
    foreach pins $nets {
      incr added [insert_chain $pins [expr {$target - $slow}] [expr {$fast_target - $fast}]]
    }
  }
  return $added
}

proc report_groups {} {
  upvar #0 groups groups fast_groups fast_groups
  read_groups
  dict for {group values} $groups {
    set fast [dict get $fast_groups $group]
    puts [format "clock balance: %s, %d registers, SS %.1f to %.1f ps (mean %.1f), FF %.1f to %.1f ps (mean %.1f)" \
      $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [mean $fast]]
  }
}

# Spread of the group means at one corner, groups of a single register aside
proc group_spread {table} {
  upvar #0 $table arrivals
  set means {}
  dict for {group values} $arrivals {
    if {[llength $values] > 1} {
      lappend means [mean $values]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

report_groups
for {set round 1} {$round <= 3} {incr round} {
  read_groups
  set depths {}
  foreach owner [concat port [dict keys $parents]] {
    dict lappend depths [depth_of $owner] $owner
  }
  foreach depth [lsort -integer -decreasing [dict keys $depths]] {
    read_groups
    set added 0
    foreach owner [dict get $depths $depth] {
      incr added [level_group $owner]
    }
    estimate_parasitics -placement
    puts "clock balance: round $round, depth $depth, $added delay buffers"
  }
}

# Leaves
# Inside a group the builder's tree still spreads by up to 40 ps. Each leaf whose
# registers come more than 15 ps before the mean arrival at SS gets a chain ahead
# of its buffer, so that port registers stay near the mean. Registers on an inner
# net of the tree get it ahead of their own clock pins.
set mean_slow [mean_clock_arrival $::env(CTS_CLOCK_NET) ss]
set mean_fast [mean_clock_arrival $::env(CTS_CLOCK_NET) ff]
set early {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slow {}
  set fast {}
  set registers {}
  set inner 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
      set inner 1
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set arrival [clock_arrival_ps [pin_name $iterm] ss]
    if {$arrival ne ""} {
      lappend slow $arrival
      lappend fast [clock_arrival_ps [pin_name $iterm] ff]
      lappend registers [pin_name $iterm]
    }
  }
  if {![llength $slow] || [mean $slow] > $mean_slow - 15} {
    continue
  }
  set pins $registers
  if {!$inner} {
    set pins [list [pin_name [[$driver getInst] findITerm A]]]
  }
  lappend early [list $pins [expr {$mean_slow - [mean $slow]}] [expr {$mean_fast - [mean $fast]}]]
}
# Every leaf is read before the first chain goes in, since the timer's arrivals
# are stale after an edit until the next full update.
foreach leaf $early {
  insert_chain {*}$leaf
}
estimate_parasitics -placement
puts "clock balance: [llength $early] early leaves delayed"

# Port registers
# A late port register moves up past the buffer that drives its clock pin, while
# the net above drives fewer than TOP_CTS_RAISE_SINKS pins and, with the register,
# spans at most TOP_CTS_GATE_SPAN (the span of one leaf), and an early one gets
# a chain of its own, until it is within a window that leaves room for the
# routing.
set port_registers [port_register_clock_pins]
puts "clock balance: [llength $port_registers] port registers"

set window $::env(TOP_CTS_PORT_WINDOW_PS)
set raise_sinks $::env(TOP_CTS_RAISE_SINKS)
# Pins of a net and one more pin as {iterm x y} members for span_of
proc net_members {net extra} {
  set members {}
  foreach iterm [concat [$net getITerms] [list $extra]] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend members [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  return $members
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set raised 0
  set delayed 0
  set held 0
  foreach iterm $port_registers offset [port_offsets $port_registers ss] fast_offset [port_offsets $port_registers ff] {
    if {$offset > $window} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[llength [$upper getITerms]] - 1 >= $raise_sinks || [span_of [net_members $upper $iterm]] > $gate_limit} {
        incr held
        continue
      }
      $iterm disconnect
      $iterm connect $upper
      incr raised
    } elseif {$offset < -$window} {
      insert_chain [list [pin_name $iterm]] [expr {-$offset}] [expr {-$fast_offset}]
      incr delayed
    }
  }
  estimate_parasitics -placement
  puts "clock balance: port pass $pass, $raised registers moved up, $delayed delayed, $held held by the upper net's load or span"
  if {!$raised && !$delayed} {
    break
  }
}

report_groups

set view_insertion {}
foreach scene {ss ff} lib [list $::env(BLOCK_LIBS) $::env(FF_BLOCK_LIBS)] {
  set file [open $lib]
  set text [read $file]
  close $file
  set tree_paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  dict set view_insertion $scene [expr {([lindex $tree_paths 1] + [lindex $tree_paths 3]) / 2}]
}

# Slice registers' lateness against the top's registers, in ps
proc slice_gap {pin scene} {
  upvar #0 view_insertion view_insertion
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[sta::time_sta_ui [dict get $arrivals $::env(CTS_CLOCK_NET) $scene]] \
    + [dict get $view_insertion $scene] - [mean_clock_arrival $::env(CTS_CLOCK_NET) $scene]}]
}

set slice_names [lmap iterm $slice_pins {format %s/core_clk [[$iterm getInst] getName]}]
set gate_names [lmap gate $slice_gates {format %s/CLK [$gate getName]}]

set root_pins {}
foreach pin [get_pins -of_objects [get_nets $::env(CTS_CLOCK_NET)] -filter "direction == input"] {
  if {![string match clkbuf_slices_* [get_full_name $pin]]} {
    lappend root_pins [get_full_name $pin]
  }
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set latest_slow [tcl::mathfunc::max {*}[lmap pin $slice_names {slice_gap $pin ss}]]
  if {$latest_slow > $::env(TOP_CTS_BALANCE_PS)} {
    set latest_fast [tcl::mathfunc::max {*}[lmap pin $slice_names {slice_gap $pin ff}]]
    insert_chain $root_pins $latest_slow $latest_fast
    estimate_parasitics -placement
  }
  foreach pin $slice_names gate $gate_names {
    insert_chain [list $gate] [expr {-[slice_gap $pin ss]}] [expr {-[slice_gap $pin ff]}]
  }
  estimate_parasitics -placement
}
foreach pin $slice_names {
  puts [format "clock balance: %s later than the top's registers by %.1f ps at SS, %.1f ps at FF" $pin \
    [slice_gap $pin ss] [slice_gap $pin ff]]
}

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again.
read_sdc_strict $::env(SDC)
detailed_placement
estimate_parasitics -placement

set clock_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk*]]
set slow_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ss]
set fast_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ff]
report_clock_skew -setup -scenes ss > $out/reports/cts_clock.txt
report_clock_skew -hold -scenes ff >> $out/reports/cts_clock.txt
report_clock_latency -scenes {ss ff} >> $out/reports/cts_clock.txt

# Setup repair stops after a fixed number of moves, and hold repair at its buffer
# budget without failing the stage.
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp -skip_gate_cloning

# test_mode is held by case analysis, which repair_design passes over, so it is
# lifted for this pass.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

set hold_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $hold_before}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

set gaps_ss [lmap pin $slice_names {slice_gap $pin ss}]
set gaps_ff [lmap pin $slice_names {slice_gap $pin ff}]
report_groups
set port_limit [expr {0.05 * [get_property [get_clocks $::env(CTS_CLOCK_NET)] period]}]
set offsets_ss [port_offsets $port_registers ss]
set offsets_ff [port_offsets $port_registers ff]
stage_report cts [list \
  clock_cells $clock_cells \
  insertion_ps_ss [format %.1f $slow_insertion] \
  insertion_ps_ff [format %.1f $fast_insertion] \
  group_spread_ps_ss [format %.1f [group_spread groups]] \
  group_spread_ps_ff [format %.1f [group_spread fast_groups]] \
  port_offset_ps_ss [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets_ss] [tcl::mathfunc::max {*}$offsets_ss]] \
  port_offset_ps_ff [format "%.1f to %.1f" [tcl::mathfunc::min {*}$offsets_ff] [tcl::mathfunc::max {*}$offsets_ff]] \
  port_registers_over_ss [llength [lsearch -all -inline -not [lmap offset $offsets_ss {expr {abs($offset) > $port_limit}}] 0]] \
  slice_gap_ps_ss [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gaps_ss] [tcl::mathfunc::max {*}$gaps_ss]] \
  slice_gap_ps_ff [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gaps_ff] [tcl::mathfunc::max {*}$gaps_ff]] \
  gate_copies $gate_copies \
  delay_buffers $delay_buffers \
  hold_buffers $hold_buffers \
  setup_repair_cells [expr {$hold_before - $before}]]
write_db $out/6_cts.odb
