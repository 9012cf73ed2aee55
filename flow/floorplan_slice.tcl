# Slice floorplan: outline, memories, pins, rows and taps
source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/1_synth.v
link_design $design
read_sdc_strict $::env(SDC)

source $::env(FLOW_DIR)/scan_swap.tcl

# outline from the cell and memory area at the planned utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area * $::env(SLICE_GROWTH) + $macro_area) / $utilization}]
set aspect $::env(SLICE_ASPECT)
# The height is a multiple of 2.16 um, which is two rows (0.54 um) and the M4
# pitch (0.048 um), so the memories' top edges and pins land on the die edge and
# on tracks.
set site_width 0.054
set height_step 2.16
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $height_step) * $height_step}]
puts [format "floorplan: cells %.0f um2, memories %.0f um2, outline %.3f x %.3f um" \
  $cell_area $macro_area $width $height]

# The rows start two rows above the pin edge, where the lowest rail can still be
# joined to the M5 straps.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0.54 $width $height] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Memories along the north edge, flush with it, away from the pins on the south
# edge. Each reorder-buffer pair faces its pins across a logic channel (MY on the
# west, R0 on the east), one pair at each end. Between the pairs sit the DRR
# memory of the scheduler, the tag table in the middle beside the completion write,
# and the QP list memory of the drain, each with its pins towards a channel.
set channel $::env(SLICE_LOGIC_CHANNEL)
set side_channel 10.0

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $found] {[ord::get_db_block] findInst $name}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set buffers [macros_of fakeram_256x128]
if {[llength $buffers] != 4} {
  error "expected four fakeram_256x128, found [llength $buffers]"
}
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
set top_y [expr {$height - $buffer_height}]
set east_pair_x [expr {$width - 2 * $buffer_width - $channel}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list 0 $top_y] -orientation MY
place_macro -macro_name [[lindex $buffers 1] getName] \
  -location [list [expr {$buffer_width + $channel}] $top_y] -orientation R0
place_macro -macro_name [[lindex $buffers 2] getName] -location [list $east_pair_x $top_y] -orientation MY
place_macro -macro_name [[lindex $buffers 3] getName] \
  -location [list [expr {$east_pair_x + $buffer_width + $channel}] $top_y] -orientation R0

set west_inner [expr {2 * $buffer_width + $channel}]
set east_inner $east_pair_x

set scheduler [macros_of fakeram7_128x64 *u_issue*]
set qp_list [macros_of fakeram7_128x64 *u_return*]
set tag_table [macros_of fakeram7_256x32]
if {[llength $scheduler] != 1 || [llength $qp_list] != 1 || [llength $tag_table] != 1} {
  error "expected one DRR memory, one QP list memory and one tag table"
}
lassign [macro_size $scheduler] small_width small_height
place_macro -macro_name [$scheduler getName] \
  -location [list [expr {$west_inner + $side_channel}] [expr {$height - $small_height}]] -orientation R0
place_macro -macro_name [$qp_list getName] \
  -location [list [expr {$east_inner - $side_channel - $small_width}] [expr {$height - $small_height}]] \
  -orientation MY
lassign [macro_size $tag_table] tag_width tag_height
place_macro -macro_name [$tag_table getName] \
  -location [list [expr {($width - $tag_width) / 2}] [expr {$height - $tag_height}]] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins on the south edge, which faces the spine, in groups along the spine's
# west-to-east flow: completions and requests toward the PCIe side, descriptors
# and payload toward the east. Clock, reset and test pins sit in the middle.
set groups [list \
  [get_ports {cpl_valid cpl_hdr* cpl_data*}] \
  [get_ports {rreq_valid rreq_data* rreq_ready rreq_gnt rreq_tag* tagfree_*}] \
  [get_ports {cfg_*}] \
  [get_ports {core_clk rst_n test_mode scan_en scan_in* scan_out*}] \
  [get_ports {desc_valid desc_data* desc_ready desc_busy}] \
  [get_ports {pay_*}]]

# The pins are spread evenly over the whole edge, each group in name order, on
# M3 and M5 by turns. Left to place_pins, the 545 completion pins took 22 um of
# their 97 um share, and the input registers packed behind them left the
# densest spot of the detailed route.
set names {}
foreach group $groups {
  lappend names {*}[lsort -dictionary [lmap port $group {get_full_name $port}]]
}
set pitch [expr {$width / [llength $names]}]
set index 0
foreach name $names {
  set location [list [expr {($index + 0.5) * $pitch}] 0]
  if {$index % 2} {
    place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.084} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M3 -location $location -pin_size {0.018 0.037} -force_to_die_boundary
  }
  incr index
}

# rows clear of the memories, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(SLICE_HALO) -halo_width_y $::env(SLICE_HALO)

report_design_area
write_db $out/2_floorplan.odb
