# Slew and hold repair with new cells on the routed database
#
# The flavour swaps of the ECO stage change no wire, but slew and hold repair
# add buffers, so their nets and every net that they touch lose their wires
# here and are routed again in the next stage (flow/eco_route.tcl) from the
# guides that the incremental global route leaves. The nets of the cells beside
# a new or moved cell are rerouted too: routed wires of untouched neighbours
# left a flop's pin without an access point (DRT-1231) in such a route.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/clock_procedures.tcl
source $::env(FLOW_DIR)/port_registers.tcl
# the flavour swaps keep every wire, so the routed extraction still holds
eco_open $out/9_eco.odb $out/8_detail_route.spef
repair_cells
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
routing_layers

proc slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
proc slew_violators {} {
  return [sta::max_slew_violation_count]
}
proc driver_xy {db_net} {
  set driver [$db_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$driver getInst] getBBox]
  } else {
    set bterms [$db_net getBTerms]
    if {![llength $bterms]} {
      return {}
    }
    set box [[lindex $bterms 0] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set start_slacks [slacks]
set start_slews [slew_violators]
puts "eco cells start: $start_slacks, $start_slews pins over the slew limit"

# snapshot of cells and net pins
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# repairs
# Slew is judged with scan_en and test_mode free, as sign-off's shift mode
# sees the scan paths that the functional case analysis hides.
global_route -start_incremental

# Clock pins with a slow slew (ECO_CLOCK_PIN_SLEW_PS at SS, the top's only)
# A register far from the rest of its leaf net read 162.3 ps at TT against 60
# on the routed top of 9bbed8a. Such a pin gets a leaf buffer of its own at the
# middle of the line from its driver.
set clock_pin_buffers 0
if {$::env(ECO_CLOCK_PIN_SLEW_PS) ne ""} {
  set slow_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set slew [get_property [get_pins [string map {\\ {}} [pin_name $iterm]]] slew_max]
      if {$slew > $::env(ECO_CLOCK_PIN_SLEW_PS)} {
        lappend slow_pins [list $iterm $net $slew]
      }
    }
  }
  foreach entry $slow_pins {
    lassign $entry iterm net slew
    lassign [driver_xy $net] x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x1 y1
    }
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins [get_pins [string map {\\ {}} [pin_name $iterm]]] \
      -buffer_name clkbuf_eco_pin -net_name clknet_eco_pin \
      -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    [$iterm getNet] setSigType CLOCK
    puts [format "eco cells: clock pin %s at %.1f ps gets a leaf buffer" [pin_name $iterm] $slew]
    incr clock_pin_buffers
  }
}

# Port registers' clock arrivals (ECO_PORT_WINDOW_PS, the top's only)
# The tree stage puts each port register within a window of the mean arrival on
# placement estimates. Routed, the registers behind the completion steering's
# port gate came 68.9 ps late at SS on the top of 9bbed8a, against sign-off's
# 62.5 ps, and the routed parasitics give sign-off's figure to 0.1 ps. A late
# register's clock moves up past the nearest delay buffer of the tree stage's
# chains above it, and an early one gets a chain ahead of its clock pin.
set bypassed 0
set port_chains 0
if {$::env(ECO_PORT_WINDOW_PS) ne ""} {
  set delay_steps {}
  foreach {master slow fast} $::env(CTS_DELAY_CELLS) {
    dict set delay_steps $master [list $slow $fast]
  }
  # delay_ahead_of numbers its cells from here, past the tree stage's names
  set delay_buffers 1000000
  set port_registers [port_register_clock_pins]
  set window $::env(ECO_PORT_WINDOW_PS)
  for {set pass 1} {$pass <= 3} {incr pass} {
    set late [dict create]
    set early {}
    foreach iterm $port_registers offset [port_offsets $port_registers ss] fast_offset [port_offsets $port_registers ff] {
      if {$offset > $window} {
        set net [$iterm getNet]
        for {set step 0} {$step < 64} {incr step} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {[string match clkbuf_delay_* [$inst getName]]} {
            dict set late [$inst getName] $inst
            break
          }
          if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
          } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
          } else {
            break
          }
        }
      } elseif {$offset < -$window} {
        lappend early [list [pin_name $iterm] [expr {-$offset}] [expr {-$fast_offset}]]
      }
    }
    dict for {name inst} $late {
      bypass_buffer $inst
      incr bypassed
    }
    foreach entry $early {
      incr port_chains
      insert_chain [list [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]
    }
    puts "eco cells: port pass $pass, [dict size $late] delay buffers taken out, [llength $early] registers delayed"
    if {![dict size $late] && ![llength $early]} {
      break
    }
  }
  set offsets [port_offsets $port_registers ss]
  puts [format "eco cells: port registers from %.1f to %.1f ps of the mean at SS" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Parasitics: the nets that the stage makes or changes have none in the SPEF,
# and the resizer took them as ideal. On the slice of fc90f85 it then drove
# 124.9 fF from a hold cell that it had inserted as a load buffer
# (u_return/u_slot_alloc/load_slew8412, HB1xp67), which read 2.42 ns of slew once
# routed. Every net is first given a placement estimate, the SPEF then
# replaces it on the nets that it holds, and the resizer estimates the nets
# that it touches; hold cells serve the hold repair alone.
proc routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::out/8_detail_route.spef
  }
}
routed_parasitics
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
puts "eco cells after slew repair, test inputs free: [slacks], [slew_violators] pins over the slew limit"

# The resizer judges a net by its own wire estimate, which passed long nets
# that the extraction puts over the limit (a buffer driving 91 clock-gate test
# enables across the slot allocation read 391 ps). Each such net is split:
# its loads are bisected by place into groups of at most ECO_SPLIT_LOADS, and
# each group gets a buffer at its centre.
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    # a port's own net, or the net of a cell's pin
    set bterm [[ord::get_db_block] findBTerm [string map {\\ {}} $name]]
    if {$bterm ne "NULL"} {
      set db_net [$bterm getNet]
      set net [get_nets -quiet [$db_net getName]]
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco cells: no pin $name in the slew report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
    }
    if {$net eq "" || $db_net in {"" NULL}} {
      error "eco cells: no net for $name in the slew report"
    }
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} {
      continue
    }
    # the worst pin's slew over the limit
    set worst [expr {$slew / $limit}]
    if {[dict exists $nets [$db_net getName]]} {
      set worst [expr {max($worst, [lindex [dict get $nets [$db_net getName]] 1])}]
    }
    dict set nets [$db_net getName] [list $net $worst]
  }
  return [dict values $nets]
}
proc bisect {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}
set split_nets 0
set split_buffers 0
# A net with one load gets buffers evenly along the line from its driver, as
# many as bring the slew of each part under the limit if it falls with the
# square of the length (a scan net from a south-edge port to a north slice
# read 554.9 ps at SS on the routed top of 9bbed8a).
proc chain_to {net load ratio} {
  set db_net [sta::sta_to_db_net $net]
  set start [driver_xy $db_net]
  if {![llength $start]} {
    puts "eco cells: no driver on [$db_net getName]"
    return 0
  }
  lassign $start x0 y0
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  lassign $load object x1 y1
  set parts [expr {int(ceil(sqrt($ratio / 0.75)))}]
  set buffers 0
  # from the driver on: each buffer takes the net's load, and the next goes on its output
  for {set part 1} {$part < $parts} {incr part} {
    set x [expr {$x0 + ($x1 - $x0) * $part / $parts}]
    set y [expr {$y0 + ($y1 - $y0) * $part / $parts}]
    if {[catch {insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -buffer_name eco_chain -net_name eco_chain \
      -location [list $x $y]} message]} {
      puts "eco cells: no buffer on [$db_net getName]: $message"
      break
    }
    incr buffers
    set db_net [$object getNet]
    set net [get_nets [$db_net getName]]
  }
  return $buffers
}
set chain_nets 0
set chain_buffers 0
set split_failures 0
foreach entry [violating_nets] {
  lassign $entry net ratio
  set loads {}
  set ends {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend ends [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  # output ports load the net too, and stay on it when it is split
  set ports {}
  foreach bterm [[sta::sta_to_db_net $net] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set box [$bterm getBBox]
      lappend ports [list $bterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $loads] + [llength $ports] == 1} {
    set added [chain_to $net [lindex [concat $ends $ports] 0] $ratio]
    if {$added} {
      incr chain_nets
      incr chain_buffers $added
    }
    continue
  }
  if {![llength $loads]} {
    continue
  }
  set groups [bisect $loads $::env(ECO_SPLIT_LOADS)]
  if {[llength $groups] < 2} {
    set groups [bisect $loads [expr {([llength $loads] + 1) / 2}]]
  }
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lappend pins [lindex $load 0]
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $group]
    # without a name of our own, insert_buffer crashes (signal 11) naming the cell
    set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$count == 1} {
      set failed [catch {insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pins -buffer_name eco_split \
        -net_name eco_split -location $location} message]
    } else {
      set failed [catch {insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -load_pins $pins -buffer_name eco_split \
        -net_name eco_split -location $location} message]
    }
    if {$failed} {
      puts "eco cells: no buffer for [llength $pins] loads of [get_full_name $net]: $message"
      incr split_failures
      continue
    }
    incr split_buffers
  }
  incr split_nets
}
puts "eco cells: $split_nets nets split by $split_buffers buffers ($split_failures groups refused),\
  $chain_nets nets with one load given $chain_buffers buffers"
repair_design
puts "eco cells after the splits, test inputs free: [slacks], [slew_violators] pins over the slew limit"
set_case_analysis 0 [get_ports {test_mode scan_en}]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 1} message]} {
  puts "eco cells: hold repair stopped: $message"
}
puts "eco cells after hold repair: [slacks]"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changed cells and nets
set changed {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr new_cells
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set reroute [dict create]
proc add_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::reroute [$net getName] $net
    }
  }
}
foreach inst $changed {
  add_nets $inst
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}

# nets of the detailed route's markers, for a fresh route
set marker_nets 0
if {$::env(ECO_REROUTE_MARKERS)} {
  set file [open $out/reports/detail_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute [$net getName]]} {
          dict set reroute [$net getName] $net
          incr marker_nets
        }
      }
    }
  }
  close $file
}

# neighbours in the same row, by 2 um buckets
set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_UM)]
set bucket [ord::microns_to_dbu 2.0]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    dict lappend rows "[$box yMin],$x" $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  set seen {}
  for {set x [expr {$low / $bucket}]} {$x <= $high / $bucket} {incr x} {
    if {![dict exists $rows "[$box yMin],$x"]} {
      continue
    }
    foreach other [dict get $rows "[$box yMin],$x"] {
      set other_box [$other getBBox]
      if {$other eq $inst || $other in $seen || [$other_box xMax] < $low || [$other_box xMin] > $high} {
        continue
      }
      lappend seen $other
      add_nets $other
      incr neighbours
    }
  }
}

set removed 0
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco cells: $new_cells new cells, [llength $changed] changed cells, $neighbours neighbours,\
  $marker_nets nets of route markers, [dict size $reroute] nets to route again ($removed wires removed)"
global_route -end_incremental -congestion_report_file $out/reports/eco_cells_congestion.rpt

set end_slews [slew_violators]
puts "eco cells end: [slacks], $end_slews pins over the slew limit"
stage_report eco_cells [list clock_pin_buffers $clock_pin_buffers delay_buffers_out $bypassed port_chains $port_chains split_nets $split_nets split_buffers $split_buffers split_failures $split_failures chain_nets $chain_nets chain_buffers $chain_buffers new_cells $new_cells changed_cells [llength $changed] marker_nets $marker_nets rerouted_nets [dict size $reroute] \
  slew_pins_before $start_slews slew_pins_after $end_slews]
write_db $out/10_eco_cells.odb
