# Global route, then setup and hold repair on its parasitics
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage $out/6_cts.odb

repair_cells
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
routing_layers

set reports $out/reports
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair on global-route parasitics inside the router's incremental rounds, so
# that the router follows every net that the repairs change. test_mode and
# scan_en are constants in the functional SDC, which repair_design passes over,
# so they are repaired with it lifted. Legalizing the repaired cells moves their
# neighbours, and the nets rerouted at the end of a round can detour, so a
# second round repairs what the first round's rerouting cost.
set before [llength [[ord::get_db_block] getInsts]]
set hold_buffers 0
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -cap_margin $::env(GRT_SLEW_MARGIN_PCT)
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 0 \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
  set hold_before [llength [[ord::get_db_block] getInsts]]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
    puts "hold repair stopped: $message"
  }
  incr hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $hold_before}]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/global_route_round${round}_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "round %d: setup %.1f ps, hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
check_placement -verbose

stage_report global_route [list \
  hold_buffers $hold_buffers \
  added_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]]
# repair and hold cells join the supplies
global_connect
write_db $out/7_global_route.odb
