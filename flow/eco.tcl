# Repair on the routed database, then the changed nets routed again
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage $out/8_detail_route.odb
repair_cells
routing_layers

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/8_detail_route.spef
read_spef -corner ss $out/8_detail_route.spef
read_spef -corner ff $out/8_detail_route.spef
set block [ord::get_db_block]
puts [format "routed: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# test_mode and scan_en are constants in the functional SDC, which
# repair_design passes over, so slews are repaired with them lifted.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of changed or moved cells lose their wires and are routed again. The
# threshold-voltage flavours of a cell share one layout, so a cell that kept its
# place and only changed flavour keeps its wires.
set nets {}
set flavour_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation]} {
      if {$old_master eq $master} {
        continue
      }
      if {[regsub {_ASAP7_75t_\w+$} $old_master {}] eq [regsub {_ASAP7_75t_\w+$} $master {}]} {
        incr flavour_swaps
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, $flavour_swaps of them flavour swaps in place, [dict size $nets] nets routed again"
global_route -end_incremental

set reports $out/reports
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]]
}
global_connect
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/9_eco.spef
read_spef -corner ss $out/9_eco.spef
read_spef -corner ff $out/9_eco.spef
stage_report eco [list changed_cells [llength $changed] flavour_swaps $flavour_swaps rerouted_nets [dict size $nets] drc_markers $markers]
write_db $out/9_eco.odb
