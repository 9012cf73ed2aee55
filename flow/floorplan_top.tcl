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
set spine $::env(TOP_SPINE)

# The slice pins must sit on the top's tracks of their layers, so every column
# starts on a common multiple of those pitches, and place_macro moves a slice
# that does not. Channels and side margins are the widest on that grid within
# their planned widths.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid 1
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[$mterm getSigType] eq "SIGNAL" && [$layer getDirection] eq "VERTICAL"} {
        set pitch [$layer getPitchX]
        set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
      }
    }
  }
}
set grid_um [ord::dbu_to_microns $grid]
set margin [expr {floor($::env(TOP_MARGIN) / $grid_um + 1e-6) * $grid_um}]
set column_pitch [expr {floor(($slice_width + $::env(TOP_CHANNEL)) / $grid_um + 1e-6) * $grid_um}]
set channel [expr {$column_pitch - $slice_width}]
set width [expr {2 * $margin + $columns * $slice_width + ($columns - 1) * $channel}]
puts [format "floorplan: pin grid %.3f um, side margins %.3f um, channels %.3f um" $grid_um $margin $channel]
set height [expr {2 * $::env(TOP_MARGIN) + 2 * $slice_height + $spine}]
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
set south_y $::env(TOP_MARGIN)
set north_y [expr {$south_y + $slice_height + $spine}]
foreach inst $slices {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  set x [expr {$margin + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  if {abs([ord::dbu_to_microns [[$inst getBBox] xMin]] - $x) > 0.0005} {
    error "slice [$inst getName] moved off x = $x um"
  }
  $inst setPlacementStatus FIRM
}

# Pins by edge. The west and east pins lie within the spine's height, since the
# buses run along it: completions, requests and the incoming DMA bus on the
# west, descriptors, payload and the outgoing DMA bus on the east. Registers,
# test, clocks and resets enter from the south and run north through the channels.
set spine_low [expr {$south_y + $slice_height}]
set spine_high [expr {$spine_low + $spine}]

# DMA bus pins. Bit i of dma_in and dma_out sit on the same M6 track on the west
# and east edges, two or more tracks apart from bit to bit, in a band at the middle of the
# spine; the stage columns below keep the same order, so every bit runs straight.
# A track whose pin would come nearer an M6 power strap pair than the kit's
# spacing to wide M6 (0.072 um) is skipped (the straps of pdn_top.tcl; pins on
# them shorted to VSS in run top, f9e8302, and three pins one track from them
# broke the spacing in run top, 9bbed8a).
set dma_bits [llength [get_ports dma_in*]]
set track_pitch 0.064
set track_offset 0.016
set spine_middle [expr {($spine_low + $spine_high) / 2}]
lassign $::env(TOP_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
set strap_low [expr {0.54 + $m6_offset - $m6_width / 2}]
set strap_span [expr {2 * $m6_width + $m6_spacing}]
set strap_clearance [expr {0.072 + 0.032 / 2}]
proc clear_of_straps {y} {
  upvar #0 strap_low strap_low strap_span strap_span m6_pitch m6_pitch strap_clearance strap_clearance
  set phase [expr {fmod($y - $strap_low, $m6_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m6_pitch}]
  }
  return [expr {$phase >= $strap_span + $strap_clearance && $phase <= $m6_pitch - $strap_clearance}]
}
proc dma_tracks {first count} {
  upvar #0 track_pitch track_pitch track_offset track_offset
  set tracks {}
  for {set track $first} {[llength $tracks] < $count} {incr track 2} {
    if {[clear_of_straps [expr {$track_offset + $track * $track_pitch}]]} {
      lappend tracks $track
    }
  }
  return $tracks
}
# The band is centred on the spine from its length with the skipped tracks.
set tracks [dma_tracks 0 $dma_bits]
set band [expr {[lindex $tracks end] - [lindex $tracks 0]}]
set first_track [expr {2 * int(ceil(($spine_middle / $track_pitch - $band / 2) / 2))}]
set tracks [dma_tracks $first_track $dma_bits]
for {set i 0} {$i < $dma_bits} {incr i} {
  set y [expr {$track_offset + [lindex $tracks $i] * $track_pitch}]
  place_pin -pin_name "dma_in\[$i\]" -layer M6 -location [list 0 $y] -pin_size {0.128 0.032} \
    -force_to_die_boundary
  place_pin -pin_name "dma_out\[$i\]" -layer M6 -location [list $width $y] -pin_size {0.128 0.032} \
    -force_to_die_boundary
}

# The core clock enters at the mouth of the channel west of the middle column
# (the middle channel, with an even number of columns) and runs up it to the spine.
set clock_channel [expr {$margin + ($columns / 2) * $column_pitch - $channel / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_channel 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary

# West and east bus pins on M4, two tracks apart and centred on the spine, so that
# M6 there holds only the DMA bus. With pins on every M4 track and between the DMA
# pins on M6, the router reached them through each other's end-of-line keep-out
# and left shorts on M4 to M6 at both edges.
set m4_pitch 0.048
set m4_offset 0.012
foreach {x patterns} [list 0 {cpl_* rreq_*} $width {desc_* pay_*}] {
  set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
  set first_track [expr {int(ceil(($spine_middle - [llength $names] * $m4_pitch - $m4_offset) / $m4_pitch))}]
  foreach name $names {
    set y [expr {$m4_offset + $first_track * $m4_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.084 0.024} -force_to_die_boundary
    incr first_track 2
  }
}

# The fabric clock's registers gather where the AHB-Lite pins are. Spread over
# two channel mouths 257 um apart, they gave the fabric tree a root net of that
# length with no row under the slice between them for a buffer (run top,
# f9e8302), so the slave's pins share the clock channel's mouth. The pin placer
# packed them on every M5 and M7 track within 2.6 um there, round fabric_clk,
# and the route left 15 shorts among them (run top, 9bbed8a). They stand on
# every second track of M5 and M7 instead, east of the clock pins and then
# west, with 0.5 um clear round each clock pin, and the mouth takes no other pin.
set mouth_low [expr {$clock_channel - $channel / 2}]
set mouth_high [expr {$clock_channel + $channel / 2}]
set m5_pitch 0.048
set m5_offset 0.012
set m7_pitch 0.064
set m7_offset 0.016
proc mouth_slots {low high} {
  upvar #0 m5_pitch m5_pitch m5_offset m5_offset m7_pitch m7_pitch m7_offset m7_offset
  set slots {}
  foreach {layer pitch offset} [list M5 $m5_pitch $m5_offset M7 $m7_pitch $m7_offset] {
    set step [expr {2 * $pitch}]
    for {set x [expr {$offset + $step * ceil(($low - $offset) / $step)}]} {$x <= $high} {set x [expr {$x + $step}]} {
      lappend slots [list $x $layer]
    }
  }
  # an M7 pin straight above an M5 pin leaves the router no way down past it
  set kept {}
  foreach slot [lsort -real -index 0 $slots] {
    if {![llength $kept] || [lindex $slot 0] - [lindex $kept end 0] >= 0.04} {
      lappend kept $slot
    }
  }
  return $kept
}
set fabric_clock_x [expr {$m7_offset + $m7_pitch * 2 * round(($clock_channel + 0.5 - $m7_offset) / (2 * $m7_pitch))}]
place_pin -pin_name fabric_clk -layer M7 -location [list $fabric_clock_x 0] -pin_size {0.032 0.069} -force_to_die_boundary
set east [mouth_slots [expr {$fabric_clock_x + 0.5}] [expr {$mouth_high - 0.5}]]
set west [lreverse [mouth_slots [expr {$mouth_low + 0.5}] [expr {$clock_channel - 0.5}]]]
set fabric_names [lsort -dictionary [lmap port [get_ports {ahb_* fabric_rst_n}] {get_full_name $port}]]
set slots [lrange [concat $east $west] 0 [llength $fabric_names]-1]
if {[llength $slots] < [llength $fabric_names]} {
  error "floorplan: [llength $fabric_names] AHB-Lite pins, [llength $slots] slots at the clock channel's mouth"
}
foreach name $fabric_names slot $slots {
  lassign $slot x layer
  set size [expr {$layer eq "M5" ? {0.024 0.084} : {0.032 0.069}}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
}
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode core_rst_n}] -region bottom:*

# South pins stand only at the mouths of the channels and side margins. The
# router sees every layer up to M7 as blocked over a slice, since the slice
# abstract blocks M1 to M6, so a pin under a slice has no way north.
set under_slices {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] == $south_y} {
    lappend under_slices -exclude [format "bottom:%.3f-%.3f" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
lappend under_slices -exclude [format "bottom:%.3f-%.3f" $mouth_low $mouth_high]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks {*}$under_slices

# The margins beside a row of slices hold no cells outside the mouths of the
# channels, since such a cell reaches the spine only round the slice. The rows
# there are cut away, as the global placer ignores placement blockages.
set die_top [[$block getDieArea] yMax]
set keep_outs {}
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend keep_outs [odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] [$box yMin]]
  } else {
    lappend keep_outs [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $die_top]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keep_out $keep_outs {
    set cut [$keep_out getBBox]
    if {[$box yMin] >= [$cut yMax] || [$box yMax] <= [$cut yMin]} {
      continue
    }
    set left {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x0 < [$cut xMin]} {
        lappend left [list $x0 [expr {min($x1, [$cut xMin])}]]
      }
      if {$x1 > [$cut xMax]} {
        lappend left [list [expr {max($x0, [$cut xMax])}] $x1]
      }
    }
    set pieces $left
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {(($x0 + $step - 1) / $step) * $step}]
    set sites [expr {($x1 - $x0) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$x0 $site $x0 $y $orient HORIZONTAL $sites $step
    }
  }
}

# Rows clear of the slices, and taps. Above and below a slice the rows keep one
# row more than the power grid's 2 um halo: pdngen joins no rail that runs
# within a via's reach of its keep-out, and the cells on such a rail were fed
# only along it.
set row_height 0.27
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y [expr {2 + $row_height}]

# DMA bus stages
#
# The two stages stand in columns at a third and two thirds of the width, so the
# bus is three equal runs. Each row holds two bits, each a flop with the inverter
# that drives its run beside it. The drivers, repeaters and port buffers are
# placed here and their nets are kept from the resizer, which otherwise strings
# buffers along every run for wire length on the default wire estimate.
set site_width 0.054
set slot_width 2.16
set column_width [expr {2 * $slot_width}]
set run_driver [[ord::get_db] findMaster INVx8_ASAP7_75t_R]
set input_buffer BUFx12f_ASAP7_75t_R
set output_buffer BUFx4f_ASAP7_75t_R

set rows {}
foreach row [$block getRows] {
  dict set rows [format %.3f [ord::dbu_to_microns [lindex [$row getOrigin] 1]]] [$row getOrient]
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    lassign [$inst getLocation] x y
    lappend taps [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns [[$inst getMaster] getWidth]]]
  }
}
set first_row [expr {int(floor(($spine_middle - $dma_bits * $row_height / 4 - 0.54) / $row_height))}]
set band_low [expr {0.54 + $first_row * $row_height}]
set band_high [expr {$band_low + $dma_bits * $row_height / 2}]

set stages {}
set run_drivers {}
set runs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dma/(stage_west|dma_out)\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} {
    dict set stages $stage $bit $inst
  }
}

# Moves a cell or column of the given width from x by whole sites, right (direction
# 1) or left (direction -1), until no tap between the heights low and high lies
# under it.
proc clear_of_taps {x width low high {direction 1}} {
  upvar taps taps site_width site_width
  set moved 1
  while {$moved} {
    set moved 0
    foreach tap $taps {
      lassign $tap tap_x tap_y tap_width
      if {$tap_y >= $low && $tap_y < $high && $tap_x + $tap_width > $x && $tap_x < $x + $width} {
        set x [expr {$direction > 0 ? $tap_x + $tap_width : $tap_x - $width}]
        set moved 1
      }
    }
  }
  if {$direction > 0} {
    return [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

foreach {stage fraction} {stage_west 1 dma_out 2} {
  set x [clear_of_taps [expr {$fraction * $width / 3 - $column_width / 2}] $column_width $band_low $band_high]
  puts [format "floorplan: DMA stage %s at x = %.3f um" $stage $x]
  dict for {bit flop} [dict get $stages $stage] {
    set y [expr {$band_low + ($bit / 2) * $row_height}]
    set orient [dict get $rows [format %.3f $y]]
    set flop_x [expr {$x + ($bit % 2) * $slot_width}]
    $flop setOrient $orient
    $flop setLocation [ord::microns_to_dbu $flop_x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    set run [[$flop findITerm QN] getNet]
    set driver [[lindex [$run getITerms] 0] getInst]
    foreach term [$run getITerms] {
      if {[$term isInputSignal]} {
        set driver [$term getInst]
      }
    }
    $driver swapMaster $run_driver
    $driver setOrient $orient
    $driver setLocation [ord::microns_to_dbu [expr {$flop_x + 1.404}]] [ord::microns_to_dbu $y]
    $driver setPlacementStatus FIRM
    lappend run_drivers $driver
    dict set runs $stage $bit $driver
  }
}

# Port buffers at the edges, two a row like the stages. The output buffers' column
# stands ten sites in from the east edge, moved west past any tap under it (the
# taps' columns follow the die's width).
set out_column [clear_of_taps [expr {floor(($width - 1.296) / $site_width - 10) * $site_width}] \
  [expr {1.08 + [ord::dbu_to_microns [[[ord::get_db] findMaster $output_buffer] getWidth]]}] \
  $band_low $band_high -1]
puts [format "floorplan: DMA output buffers at x = %.3f um" $out_column]
for {set i 0} {$i < $dma_bits} {incr i} {
  set y [expr {$band_low + ($i / 2) * $row_height}]
  set offset [expr {0.216 + ($i % 2) * 1.08}]
  insert_buffer -buffer_cell $input_buffer -net [get_nets "dma_in\[$i\]"] \
    -location [list $offset $y] -buffer_name dma_in_buffer_$i -net_name dma_in_run_$i
  insert_buffer -buffer_cell $output_buffer -net [get_nets "dma_out\[$i\]"] \
    -location [list [expr {$out_column + (1 - $i % 2) * 1.08}] $y] \
    -buffer_name dma_out_buffer_$i -net_name dma_out_run_$i
}

# Repeaters halfway along every run, two bits a row in a column at a sixth, a half
# and five sixths of the width. The global router puts these nets on M2 and M4 as
# readily as on M6 (a third of the bus length on each), and a whole run on M2
# reaches 1.2 ns of slew against the kit's 320 ps.
set repeater BUFx8_ASAP7_75t_R
set repeater_width 1.08
for {set i 0} {$i < $dma_bits} {incr i} {
  dict set runs dma_in $i [[lindex [[[$block findBTerm "dma_in\[$i\]"] getNet] getITerms] 0] getInst]
}
foreach {stage fraction} {dma_in 1 stage_west 3 dma_out 5} {
  set x [clear_of_taps [expr {$fraction * $width / 6 - $repeater_width}] [expr {2 * $repeater_width}] \
    $band_low $band_high]
  puts [format "floorplan: DMA repeaters after %s at x = %.3f um" $stage $x]
  dict for {bit driver} [dict get $runs $stage] {
    set y [expr {$band_low + ($bit / 2) * $row_height}]
    set net [[$driver getFirstOutput] getNet]
    insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] \
      -location [list [expr {$x + ($bit % 2) * $repeater_width}] $y] \
      -buffer_name dma_repeater_${stage}_$bit -net_name dma_repeated_${stage}_$bit
    lappend run_drivers $driver
    foreach term [[[$driver getFirstOutput] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend run_drivers [$term getInst]
      }
    }
  }
}

foreach driver $run_drivers {
  lassign [$driver getLocation] x y
  $driver setOrient [dict get $rows [format %.3f [ord::dbu_to_microns $y]]]
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  [[$driver findITerm Y] getNet] setDoNotTouch 1
}
foreach name {dma_in dma_out} {
  foreach bterm [$block getBTerms] {
    if {![string match "$name\\\[*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lassign [$inst getLocation] x y
      $inst setOrient [dict get $rows [format %.3f [ord::dbu_to_microns $y]]]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          [$other getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# Each slice's clock gate stands in the spine right in front of the slice's clock
# pin, so that the gated net is a short stub and the branch ends at the gate.
foreach inst $slices {
  set pin [$inst findITerm core_clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set gate_width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
  set below_pin {}
  set above_pin {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    if {$pin_x < [ord::dbu_to_microns [$box xMin]] || $pin_x > [ord::dbu_to_microns [$box xMax]]} {
      continue
    }
    if {$y >= $pin_y} {
      lappend above_pin $y
    } elseif {$y + $row_height <= $pin_y} {
      lappend below_pin $y
    }
  }
  set row_y [expr {$pin_y < $spine_middle ? [tcl::mathfunc::min {*}$above_pin] : [tcl::mathfunc::max {*}$below_pin]}]
  set gate_x [clear_of_taps [expr {$pin_x - $gate_width / 2}] $gate_width $row_y [expr {$row_y + $row_height}]]
  $gate setOrient [dict get $rows [format %.3f $row_y]]
  $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $row_y]
  $gate setPlacementStatus FIRM
  puts [format "floorplan: clock gate %s at (%.3f, %.3f) um" [$gate getName] $gate_x $row_y]
}

report_design_area
write_db $out/2_floorplan.odb
