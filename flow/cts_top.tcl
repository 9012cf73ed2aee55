# Top clock tree: the top's registers on one tree, the slices on a branch of their
# own that reaches each slice's clock pin early by the slice's insertion delay
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
load_stage $out/5_place.odb

repair_cells
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]

# Each slice clock pin is fed by its own clock gate at the end of the slice branch.
set slice_pins {}
set slice_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trf_slice"} {
    set pin [$inst findITerm core_clk]
    lappend slice_pins $pin
    lappend slice_gates [[[$pin getNet] getFirstOutput] getInst]
  }
}

# The register tree is built as in the slice, with the slice gates off it.
set port_net [$block findNet $::env(CTS_CLOCK_NET)]
foreach gate $slice_gates {
  [$gate findITerm CLK] disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# Slice branch: a trunk from the clock port up the channel to the spine, then
# along the spine to a driver at each column, which feeds the column's two gates.
set port_box [[lindex [[$block findBTerm $::env(CTS_CLOCK_NET)] getBPins] 0] getBBox]
set trunk_x [ord::dbu_to_microns [$port_box xCenter]]
set spine_y 0
foreach gate $slice_gates {
  set spine_y [expr {$spine_y + [ord::dbu_to_microns [lindex [$gate getLocation] 1]] / [llength $slice_gates]}]
}
proc branch_buffer {name x y feed} {
  upvar block block buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_slices_$name]
  set net [odb::dbNet_create $block clknet_slices_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
set net [branch_buffer root $trunk_x 1.0 $port_net]
set net [branch_buffer channel $trunk_x [expr {$spine_y / 2}] $net]
set spine_net [branch_buffer spine $trunk_x $spine_y $net]
set columns {}
foreach gate $slice_gates {
  dict lappend columns [lindex [$gate getLocation] 0] $gate
}
dict for {x gates} $columns {
  set column_x [ord::dbu_to_microns $x]
  set feed $spine_net
  # A column more than 200 um along the spine gets a repeater halfway.
  if {abs($column_x - $trunk_x) > 200} {
    set feed [branch_buffer [format "spine_%.0f" $column_x] [expr {($column_x + $trunk_x) / 2}] $spine_y $feed]
  }
  set net [branch_buffer [format "column_%.0f" $column_x] $column_x $spine_y $feed]
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
}
global_connect
detailed_placement

# Balance: each slice's registers, at the slice pin's arrival plus the slice's
# insertion delay, should meet the mean arrival at the top's registers at the slow
# corner. The latest slice sets the register tree's delay, then every other slice
# gets delay buffers ahead of its gate; the fast corner is reported as it falls.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
estimate_parasitics -placement

set view_insertion {}
foreach scene {ss ff} lib [list $::env(BLOCK_LIBS) $::env(FF_BLOCK_LIBS)] {
  set file [open $lib]
  set text [read $file]
  close $file
  set tree_paths [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  dict set view_insertion $scene [expr {([lindex $tree_paths 1] + [lindex $tree_paths 3]) / 2}]
}

# Slice registers' lateness against the top's registers, in ps
proc slice_gap {pin scene} {
  upvar view_insertion view_insertion
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[sta::time_sta_ui [dict get $arrivals $::env(CTS_CLOCK_NET) $scene]] \
    + [dict get $view_insertion $scene] - [mean_clock_arrival $::env(CTS_CLOCK_NET) $scene]}]
}

set delay_master $::env(TOP_CTS_DELAY_BUFFER)
set slice_names [lmap iterm $slice_pins {format %s/core_clk [[$iterm getInst] getName]}]
set gate_names [lmap gate $slice_gates {format %s/CLK [$gate getName]}]
set delay_buffers 0
proc delay_ahead_of {pins} {
  upvar delay_master delay_master delay_buffers delay_buffers
  incr delay_buffers
  lassign [[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getInst] getLocation] x y
  insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_delay_$delay_buffers -net_name clknet_delay_$delay_buffers
  estimate_parasitics -placement
}

set root_pins {}
foreach pin [get_pins -of_objects [get_nets $::env(CTS_CLOCK_NET)] -filter "direction == input"] {
  if {![string match clkbuf_slices_* [get_full_name $pin]]} {
    lappend root_pins [get_full_name $pin]
  }
}
set latest [tcl::mathfunc::max {*}[lmap pin $slice_names {slice_gap $pin ss}]]
while {$latest > $::env(TOP_CTS_BALANCE_PS)} {
  delay_ahead_of $root_pins
  set now [tcl::mathfunc::max {*}[lmap pin $slice_names {slice_gap $pin ss}]]
  if {$now >= $latest} {
    break
  }
  set latest $now
}
foreach pin $slice_names gate $gate_names {
  set gap [slice_gap $pin ss]
  while {$gap < -$::env(TOP_CTS_BALANCE_PS)} {
    delay_ahead_of $gate
    set now [slice_gap $pin ss]
    if {$now <= $gap} {
      break
    }
    set gap $now
  }
}
foreach pin $slice_names {
  puts [format "clock balance: %s later than the top's registers by %.1f ps at SS, %.1f ps at FF" $pin \
    [slice_gap $pin ss] [slice_gap $pin ff]]
}

# Port budgets count from the mean clock arrival once the tree exists, so the
# constraints are read again.
read_sdc_strict $::env(SDC)
detailed_placement
estimate_parasitics -placement

set clock_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk*]]
set slow_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ss]
set fast_insertion [mean_clock_arrival $::env(CTS_CLOCK_NET) ff]
report_clock_skew -setup -scenes ss > $out/reports/cts_clock.txt
report_clock_skew -hold -scenes ff >> $out/reports/cts_clock.txt
report_clock_latency -scenes {ss ff} >> $out/reports/cts_clock.txt

# Setup repair stops after a fixed number of moves, and hold repair at its buffer
# budget without failing the stage.
set before [llength [$block getInsts]]
repair_timing -setup -repair_tns 0 -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp -skip_gate_cloning

# test_mode is held by case analysis, which repair_design passes over, so it is
# lifted for this pass.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

set hold_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers [expr {[llength [$block getInsts]] - $hold_before}]

detailed_placement
optimize_mirroring
check_placement -verbose

# The tree builder copies gates whose registers lie far apart and names each copy
# after the gate's path with a bare divider (clone_1_u_desc_steer/u_port_gate/u_icg).
# Where the SPEF is read, such a name is taken for hierarchy and its parasitics
# are lost, so the divider is escaped as in every other flat name.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [string first "/" $name] >= 0 && [string first "\\/" $name] < 0} {
    $object rename [string map {/ \\/} $name]
    incr renamed
  }
}
puts "clock tree: $renamed copied gate names escaped"
estimate_parasitics -placement

set gaps_ss [lmap pin $slice_names {slice_gap $pin ss}]
set gaps_ff [lmap pin $slice_names {slice_gap $pin ff}]
stage_report cts [list \
  clock_cells $clock_cells \
  insertion_ps_ss [format %.1f $slow_insertion] \
  insertion_ps_ff [format %.1f $fast_insertion] \
  slice_gap_ps_ss [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gaps_ss] [tcl::mathfunc::max {*}$gaps_ss]] \
  slice_gap_ps_ff [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gaps_ff] [tcl::mathfunc::max {*}$gaps_ff]] \
  delay_buffers $delay_buffers \
  hold_buffers $hold_buffers \
  setup_repair_cells [expr {$hold_before - $before}]]
write_db $out/6_cts.odb
