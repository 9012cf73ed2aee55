# Figures of a stage after placement, for the run records
set ::stage_start [clock seconds]

proc worst_slack_at {min_max scene} {
  set ends [find_timing_paths -path_delay $min_max -scenes [list $scene] -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# Setup at the slow corner and hold at the fast one; a session with one corner
# reports both at that corner.
proc stage_report {stage {extra {}}} {
  set reports $::env(OUT_DIR)/reports
  set scenes [sta::scenes]
  set slow [expr {"ss" in $scenes ? "ss" : [lindex $scenes 0]}]
  set fast [expr {"ff" in $scenes ? "ff" : [lindex $scenes 0]}]

  report_checks -path_delay max -scenes [list $slow] -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_paths.txt
  report_checks -path_delay min -scenes [list $fast] -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set used 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + $size}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }

  # clock-tree pin slews at the slow corner
  set slow_scene [list [sta::find_scene $slow]]
  set clock_slew 0.0
  set clock_pins_over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew 0.0
      foreach vertex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $slow_scene max 0 1])}]
        }
      }
      set clock_slew [expr {max($clock_slew, $slew)}]
      if {$slew > $::env(CLOCK_SLEW_LIMIT_PS)} {
        incr clock_pins_over
      }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "setup_wns_ps_$slow [worst_slack_at max $slow]"
  puts $summary [format "setup_tns_ns %.1f" [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
  puts $summary "hold_wns_ps_$fast [worst_slack_at min $fast]"
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $area]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $summary "clock_slew_ps_$slow [format %.1f $clock_slew]"
  puts $summary "clock_pins_over_limit_$slow $clock_pins_over"
  foreach {key value} $extra {
    puts $summary "$key $value"
  }
  puts $summary "run_time_min [format %.1f [expr {([clock seconds] - $::stage_start) / 60.0}]]"
  close $summary
  puts "stage $stage: [exec cat $reports/${stage}_summary.txt]"
}
