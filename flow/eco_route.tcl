# Detailed route of the nets that the cell repair left without wires
#
# The router keeps the wires of every other net and starts from the guides of
# the incremental global route.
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
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco route: $open nets without wires"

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
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {net_name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: $name had no access point, [dict size $nets] nets around it lose their wires"
}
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
check_antennas -report_file $reports/eco_route_antennas.txt

set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_route_drc.rpt]]]
}
stage_report eco_route [list unrouted_nets $open restarts [llength $freed] drc_markers $markers]
write_db $out/10_eco_route.odb
