# Global route, then setup and hold repair on its parasitics
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage $out/6_cts.odb

set_dont_use [get_lib_cells $::env(DONT_USE)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# M1 carries the cells' pins and rails only; clock nets keep to the upper layers.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom top
set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $out/reports
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Repair on global-route parasitics inside one incremental round, so that the
# router follows every net that the repairs change. test_mode and scan_en are
# constants in the functional SDC, which repair_design passes over, so they are
# repaired with it lifted.
estimate_parasitics -global_routing
global_route -start_incremental
set before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
set hold_before [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $hold_before}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_repaired_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
stage_report global_route [list \
  hold_buffers $hold_buffers \
  repair_cells [expr {$hold_before - $before}]]
# repair and hold cells join the supplies
global_connect
write_db $out/7_global_route.odb
