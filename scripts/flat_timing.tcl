# Flat timing of the fetcher: the top's netlist with every slice copy's own netlist and SPEF
#
# Run by sta with MODE (func or shift), CORNER (SS or FF) and the views in the environment.
# The slices are read as netlists, not as their timing models, so paths from the top's
# registers into a slice's registers, and back, are timed with both clock trees as built.
# The clock pins of the slices arrive early by their own insertion delay, and this is where
# that is seen to work (design review B1).

proc fail {message} {
  puts "FLAT-TIMING FAIL $message"
  exit 1
}

foreach name {MODE CORNER TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF NUM_SLICES LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc flow/sdc/trf_top.$mode.sdc
file mkdir $::env(OUT)
set report $::env(OUT)/flat_${mode}_$corner.txt

# views
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trf_top

# A damaged case may leave slice copies out of the parasitics.
set skip_spef {}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# parasitics, the top's own and one set for each slice copy
read_spef $::env(TOP_SPEF)
for {set s 0} {$s < $::env(NUM_SLICES)} {incr s} {
  set path "g_slice\[$s\].u_slice"
  if {[get_cells -quiet $path] eq ""} {
    fail "no slice instance $path in the top's netlist"
  }
  if {$path in $skip_spef} {
    continue
  }
  read_spef -path $path $::env(SLICE_SPEF)
}

# The routed levels have their trees, so port budgets count from the mean clock
# arrival as in sign-off; without the flag they counted from the ideal edge.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Nets without parasitics would be timed as ideal wires. A driver whose net has
# no load (an unread memory output bit) has nothing to time and is left out; a
# partly annotated net counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [dict create]
set names [dict create unannotated {}]
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$name ne "" && $section eq "unannotated"} {
    dict lappend names $section $name
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial] ||
    [llength [dict get $names unannotated]] != [dict get $counts unannotated]} {
  fail "$mode $corner: the unannotated drivers were not read in full"
}

set missing [dict get $counts partial]
set unloaded 0
set file [open $::env(OUT)/unannotated_${mode}_$corner.txt w]
foreach name [dict get $names unannotated] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "$mode $corner: unannotated driver $name not found"
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    incr missing
    puts $file $name
  }
}
close $file
puts "unannotated drivers: [dict get $counts unannotated], of them $unloaded without a load;\
  [dict get $counts partial] partly annotated"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# worst paths, and hold on every path from the top into a slice and back
set file [open $report w]
puts $file "mode $mode corner $corner"
puts $file [format "setup_wns_ps %.1f setup_tns_ps %.1f" $setup $setup_tns]
puts $file [format "hold_wns_ps %.1f hold_tns_ps %.1f" $hold $hold_tns]
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells g_slice*] -filter "direction == input"] \
  -format full_clock_expanded >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells g_slice*] -filter "direction == output"] \
  -format full_clock_expanded >> $report

puts [format "FLAT-TIMING %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %s drivers without parasitics" \
  $mode $corner $setup $setup_tns $hold $hold_tns $missing]
if {$missing != 0} {
  fail "$mode $corner: parasitics missing or their count unread ($missing)"
}
if {$setup < 0 || $hold < 0} {
  fail "$mode $corner: negative slack"
}
puts "FLAT-TIMING PASS $mode $corner"
exit 0
