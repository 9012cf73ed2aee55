# Setup repair on the routed database by threshold-voltage flavour
#
# A flavour swap keeps the cell's layout, so no wire changes and no detailed
# route follows. The repair also sizes some cells up; each of those goes back to
# its own size at the fastest flavour. A new size needs its nets routed again,
# and the router's pass over the slice for 456 changed nets grew past 49 GB and
# was killed (route of fb57bc8).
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
set routed_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $routed_setup $routed_hold]

# cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]

# Repair on a routed database crashed (signal 11) until the router's
# incremental state was opened; nothing is rerouted, so it is not closed.
global_route -start_incremental
proc base_of {master} {
  return [regsub {_ASAP7_75t_\w+$} $master {}]
}

# The repair prefers a new size on some cells of a path, and the flavours of
# the others are left as they were, so rounds go on while they find new swaps.
set resized 0
set swapped {}
set repaired_setup {}
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -repair_tns 100 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
  lappend repaired_setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set new_swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: new instance $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {[base_of $old] ne [base_of $new]} {
      $inst swapMaster [[ord::get_db] findMaster [base_of $old]_ASAP7_75t_SL]
      incr resized
      set new [[$inst getMaster] getName]
    }
    if {$old ne $new && ![dict exists $swapped $name]} {
      dict set swapped $name 1
      incr new_swaps
    }
  }
  puts [format "eco round %d: %d new swaps, setup %.1f ps" $round $new_swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$new_swaps == 0} {
    break
  }
}
set swaps [dict size $swapped]
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}
set eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d flavour swaps, %d sizes taken back; setup %.1f ps (%s with the sizes, by round), hold %.1f ps" \
  $swaps $resized $eco_setup [join $repaired_setup ", "] $eco_hold]

set reports $out/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/eco_paths.txt
stage_report eco [list flavour_swaps $swaps sizes_taken_back $resized routed_setup_ps $routed_setup \
  routed_hold_ps $routed_hold]
write_db $out/9_eco.odb
