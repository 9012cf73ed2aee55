# DMA bus of the placed top: its cells, slack and run slews, on the default wire
# estimate, on M2 and on M6
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(DMA_DB)

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dma/(stage_west|dma_out)\\?\[\d+\\?\]} [$inst getName]]} {
    dict set flops [$inst getName] 1
  }
}

# Follows a net through buffers and inverters to the next flops or ports, and
# returns those cells and nets.
proc bus_run {net} {
  upvar flops flops
  set cells {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && ![dict exists $flops [$inst getName]]
          && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $cells $nets]
}

set cells {}
set run_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {dma_in*} [$bterm getName]]} {
    lassign [bus_run [$bterm getNet]] found nets
    lappend cells {*}$found
    lappend run_nets {*}$nets
  }
}
dict for {name value} $flops {
  set inst [$block findInst $name]
  lassign [bus_run [[$inst findITerm QN] getNet]] found nets
  lappend cells {*}$found
  lappend run_nets {*}$nets
}
set masters {}
foreach inst $cells {
  dict incr masters [[$inst getMaster] getName]
}

set report [open $::env(OUT_DIR)/reports/dma_bus.txt w]
puts $report "DMA bus: [dict size $flops] flops, [llength $cells] buffers and inverters on [llength $run_nets] nets"
foreach stage {stage_west dma_out} {
  set xs {}
  dict for {name value} $flops {
    if {[string match "u_dma/$stage*" $name]} {
      lappend xs [ord::dbu_to_microns [lindex [[$block findInst $name] getLocation] 0]]
    }
  }
  set xs [lsort -real $xs]
  puts $report [format "  %s flops from x = %.1f to %.1f um, median %.1f um" $stage [lindex $xs 0] [lindex $xs end] \
    [lindex $xs [expr {[llength $xs] / 2}]]]
}
dict for {master count} $masters {
  puts $report [format "  %-24s %5d" $master $count]
}

set endpoints [concat [get_pins {u_dma/stage_west*/D u_dma/dma_out*/D}] [get_ports dma_out*]]
set loads {}
foreach net $run_nets {
  if {![$net isDoNotTouch]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
}
foreach {estimate layer} {default "" M2 M2 M6 M6} {
  if {$layer ne ""} {
    set_wire_rc -signal -layer $layer
  }
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]
  set slew 0
  set slew_pin ""
  foreach pin $loads {
    if {[get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set slew_pin [get_full_name $pin]
    }
  }
  puts $report [format "estimate %-8s worst setup slack %.1f ps, worst slew on the runs %.1f ps at %s" $estimate \
    [sta::time_sta_ui [$path slack]] $slew $slew_pin]
  report_checks -path_delay max -to $endpoints -group_path_count 3 -format full -fields {slew cap} \
    > $::env(OUT_DIR)/reports/dma_bus_paths_$estimate.txt
}
close $report
puts [exec cat $::env(OUT_DIR)/reports/dma_bus.txt]
