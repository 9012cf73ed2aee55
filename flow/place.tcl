# Port buffers, electrical repair, legal placement and setup repair
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/4_global_place.odb

set_dont_use [get_lib_cells $::env(DONT_USE)]
estimate_parasitics -placement

# test_mode and scan_en are constants in the functional SDC, and buffer_ports and
# repair_design pass over a constant net; left alone, test_mode reached the top's
# reset gate with a slew of 282 ns. They are repaired with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
detailed_placement

estimate_parasitics -placement
repair_timing -setup

# Timing repair leaves a few slews just over the limit; one more electrical pass
# takes them back before the final legalization.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at SS in functional mode
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# summary for the run records
set block [ord::get_db_block]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $reports/place_summary.txt w]
set core [$block getCoreArea]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" \
  [expr {100.0 * $used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
close $summary
report_design_area
write_def $out/5_place.def

# repair and hold cells join the supplies
global_connect
write_db $out/5_place.odb
