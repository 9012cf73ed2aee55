# Detailed route with a bounded number of iterations, and the antenna check
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage $out/7_global_route.odb

set reports $out/reports
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1

# The kit's technology LEF has no antenna rules and its library no diode, so
# there is nothing to repair; the check is kept for the record.
check_antennas -report_file $reports/detail_route_antennas.txt

set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/detail_route_drc.rpt]]]
}
stage_report detail_route [list drc_markers $markers]
write_db $out/8_detail_route.odb
