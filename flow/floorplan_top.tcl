# Top floorplan: two rows of slices facing the spine, pins by edge, rows and taps
source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/1_synth.v
link_design $design
read_sdc_strict $::env(SDC)

source $::env(FLOW_DIR)/scan_swap.tcl

# outline from the placed slice
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_slice"} {
    lappend slices $inst
  }
}
set count [llength $slices]
if {$count != $::env(NUM_SLICES) || $count % 2} {
  error "expected $::env(NUM_SLICES) slices, found $count"
}
set master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set columns [expr {$count / 2}]
set channel $::env(TOP_CHANNEL)
set margin $::env(TOP_MARGIN)
set spine $::env(TOP_SPINE)
set width [expr {2 * $margin + $columns * $slice_width + ($columns - 1) * $channel}]
set height [expr {2 * $margin + 2 * $slice_height + $spine}]
puts [format "floorplan: slice %.3f x %.3f um, outline %.3f x %.3f um" \
  $slice_width $slice_height $width $height]

# The rows stay two rows inside the die at the south and north edges, where the
# outer rails can still be joined to the M5 straps.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0.54 $width [expr {$height - 0.54}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slice s sits in column s/2 from the west, in the north row when s is even. The
# north row keeps its pins on its south edge, and the south row is mirrored (MX)
# so that its pins face the spine too.
set south_y $margin
set north_y [expr {$margin + $slice_height + $spine}]
foreach inst $slices {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  set x [expr {$margin + ($index / 2) * ($slice_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Pins by edge. The west and east pins lie within the spine's height, since the
# buses run along it: completions, requests and the incoming DMA bus on the
# west, descriptors, payload and the outgoing DMA bus on the east. Registers,
# test, clocks and resets enter from the south and run north through the channels.
set spine_low [expr {$margin + $slice_height}]
set spine_high [expr {$spine_low + $spine}]
set_io_pin_constraint -pin_names [get_ports {cpl_* rreq_* dma_in*}] \
  -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names [get_ports {desc_* pay_* dma_out*}] \
  -region [format "right:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names [get_ports {ahb_* scan_* test_mode core_clk fabric_clk core_rst_n fabric_rst_n}] \
  -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# rows clear of the slices, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $out/2_floorplan.odb
