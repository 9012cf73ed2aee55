# Detailed route of the nets that the cell repair left without wires
#
# The router's first pass routes every net in reach of its guides afresh, wires
# or not: an incremental route of the top (1,270 nets without wires) took 36.8
# minutes for that pass and left 16,761 violations, as much as a first route.
# So every other signal net is held while the router runs: its wire is
# detached and stands in as special wires, which the router keeps as fixed
# shapes of that net, and afterwards the special wires go and each wire is
# attached again unchanged. The nets named in the router's remaining markers,
# held or not, then lose their wires and are routed in the next round, up to
# ECO_ROUTE_ROUNDS rounds. Both runs of the held route on the top ended in a
# double free after the router's last pass, before the held nets came back,
# so the flow routes the whole level from its guides (ECO_ROUTE_ALL = 1) in a
# single round until that is understood.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_open $out/10_eco_cells.odb
set reports $out/reports
set block [ord::get_db_block]

# With ECO_ROUTE_ALL, every signal net loses its wires and the router starts
# from the kept guides. The slice's incremental route of 3,212 nets (352 new
# cells, 2,662 nets whose wires the cell stage took, and the cells round three
# pins without access points) stalled at 13,016 violations after ten passes,
# against 138 left by its first route.
if {$::env(ECO_ROUTE_ALL)} {
  set taken 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco route: every signal net loses its wires ($taken)"
}
proc open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  return $open
}
set open [open_nets $block]
puts "eco route: $open nets without wires"

# Holding a net: its wire's shapes become special wires (segments as boxes,
# vias at their origins), the wire is detached from the net, and the guides
# are kept aside, since the router reads a special net's guides and stops
# (DRT-0218).
set ::held [dict create]
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  set boxes 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set xy [$shape getViaXY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [lindex $xy 0] [lindex $xy 1] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set length [$wire length]
  $net clearGuides
  $wire detach
  $net setSpecial
  dict set ::held [$net getName] [list $net $wire $guides $length]
  return $boxes
}
proc unhold {name} {
  lassign [dict get $::held $name] net wire guides length
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsConnectedToTerm $term
    $new setIsJumper $jumper
  }
  dict unset ::held $name
  return [list $net $wire $length]
}
# Releasing a held net gives it its own wire back.
proc release_net {name} {
  lassign [unhold $name] net wire length
  if {[$net getWire] ne "NULL"} {
    error "eco route: the router wired held net $name"
  }
  $wire attach $net
  set wire [$net getWire]
  if {[$wire length] != $length} {
    error "eco route: held net $name came back with another wire"
  }
}
# Freeing it leaves it without a wire, for the router.
proc free_net {name} {
  lassign [unhold $name] net wire length
  odb::dbWire_destroy $wire
}

# A pin whose cell did not move can be left without an access point (DRT-1231,
# a flop's D pin in the slot allocation). The route then stops, and we take the
# wires of every net of the cells within ECO_NEIGHBOUR_UM of it, and start again.
proc free_pin {block name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $inst_name"
  }
  set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_UM)]
  set row [ord::microns_to_dbu 0.27]
  set box [$inst getBBox]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
        || [$other_box yMax] < [$box yMin] - $row || [$other_box yMin] > [$box yMax] + $row} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $::held [$net getName]]
          || (![$net isSpecial] && [$net getWire] ne "NULL")} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {net_name net} $nets {
    if {[dict exists $::held $net_name]} {
      free_net $net_name
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: $name had no access point, [dict size $nets] nets around it lose their wires"
}

proc route_round {block reports} {
  set freed {}
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1} message]} {
      break
    }
    if {$message ne "DRT-1231" || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      error "eco route: $message after $attempt restarts"
    }
    set file [open $::env(LOG_FILE)]
    set log [read $file]
    close $file
    set found 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      if {$pin ni $freed} {
        free_pin $block $pin
        lappend freed $pin
        incr found
      }
    }
    if {!$found} {
      error "eco route: DRT-1231 without a new pin in $::env(LOG_FILE)"
    }
  }
  return [llength $freed]
}

# The signal nets named in the router's markers (power nets and nets that are
# special in their own right stay as they are).
proc marker_nets {block report} {
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      # The report gives the database's name, escapes included.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: marker names net $name, which the block does not have"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets $name $net
    }
  }
  close $file
  return $nets
}

set restarts 0
set rounds {}
for {set round 1} {1} {incr round} {
  set hold_boxes 0
  if {!$::env(ECO_ROUTE_ALL) || $round > 1} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr hold_boxes [hold_net $net]
      }
    }
  }
  set routing [open_nets $block]
  puts "eco route: round $round routes $routing nets, [dict size $::held] held as $hold_boxes special shapes"
  incr restarts [route_round $block $reports]
  set released [dict size $::held]
  foreach name [dict keys $::held] {
    release_net $name
  }
  set nets [marker_nets $block $reports/eco_route_drc.rpt]
  set markers 0
  if {[file exists $reports/eco_route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_route_drc.rpt]]]
  }
  puts "eco route: round $round leaves $markers markers on [dict size $nets] signal nets ($released held nets released)"
  lappend rounds [list $round $routing $markers]
  if {$markers == 0 || [dict size $nets] == 0 || $round >= $::env(ECO_ROUTE_ROUNDS)} {
    break
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas -report_file $reports/eco_route_antennas.txt

stage_report eco_route [list unrouted_nets $open rounds [llength $rounds] \
  round_nets [join [lmap r $rounds {lindex $r 1}] /] round_markers [join [lmap r $rounds {lindex $r 2}] /] \
  restarts $restarts drc_markers $markers]
write_db $out/10_eco_route.odb
