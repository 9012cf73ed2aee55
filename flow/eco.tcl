# Setup repair on the routed database by threshold-voltage flavour
#
# A flavour swap keeps the cell's layout, so no wire changes and no detailed
# route follows. The resizer is not used here: started on the routed slice of
# fb57bc8 it crashed (signal 11) unless the router's incremental mode was
# opened.
#
# The stage runs on the detailed route (8_detail_route to 9_eco, reports named
# eco), and at the top again on the ECO route, whose route of the whole level
# from its guides changes every net's parasitics (ECO_IN, ECO_OUT, ECO_NAME).
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "8_detail_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "9_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
load_stage $out/$eco_in.odb

# parasitics extracted in a session of their own (flow/extract.tcl)
read_spef -corner ss $out/$eco_in.spef
read_spef -corner ff $out/$eco_in.spef
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $routed_setup $routed_hold]

# Swaps by round
# Every data cell on the worst path to each endpoint under the margin takes
# its fastest flavour. Clock buffers and gates keep theirs, so the tree's
# balance holds.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN_PS)]
  set swaps 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$clock_cell || $fast eq "NULL"} {
        continue
      }
      $inst swapMaster $fast
      dict set swapped [$inst getName] $master
      incr swaps
    }
  }
  puts [format "eco round %d: %d endpoints under %s ps, %d swaps, setup %.1f ps, hold %.1f ps" $round \
    [llength $ends] $::env(ECO_SETUP_MARGIN_PS) $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swaps == 0} {
    break
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}

set reports $out/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/${eco_name}_paths.txt
stage_report $eco_name [list flavour_swaps [dict size $swapped] routed_setup_ps [format %.1f $routed_setup] \
  routed_hold_ps [format %.1f $routed_hold]]
write_db $out/$eco_out.odb
