# Standard-cell power of one level at TT with the activity of bench windows
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(DB)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# OpenSTA gives every pin of a clock network the clock's full rate and ignores
# the SAIF there, which would run the stopped and gated clocks of idle at full
# rate. The clocks are removed, so that every pin takes the bench's activity.
delete_clock [all_clocks]

# cells left out of the ratios, and macros
set excluded {}
set macros {}
set cells {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $cell
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  # Only flops are left out: the bus's repeaters carry the flops' names too.
  set left_out 0
  foreach pattern [expr {[$master isSequential] ? $::env(EXCLUDE) : {}}] {
    if {[string match $pattern [$inst getName]]} {
      set left_out 1
    }
  }
  if {$left_out} {
    lappend excluded $cell
  } else {
    lappend cells $cell
  }
}
if {[llength $excluded] != $::env(EXCLUDE_COUNT)} {
  error "power: [llength $excluded] cells match '$::env(EXCLUDE)', expected $::env(EXCLUDE_COUNT)"
}

# SAIF names cannot hold a slash, so the simulation's names and ours both take
# a dot in its place.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0 && ![$inst rename [string map {/ .} $name]]} {
    error "power: $name cannot be renamed, [string map {/ .} $name] exists"
  }
}

proc sum_power {insts} {
  set scene [sta::cmd_scene]
  set total {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set power [sta::instance_power $inst $scene]
    set total [lmap sum $total part $power {expr {$sum + $part}}]
  }
  return $total
}

set result [open $::env(RESULT) w]
foreach job $::env(JOBS) {
  lassign $job test level saif scope
  read_saif -scope $scope $saif
  sta::with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "power: no annotation count for $saif"
  }
  lassign [sum_power $cells] internal switching leakage total
  set left_out [lindex [sum_power $excluded] 3]
  set macro [lindex [sum_power $macros] 3]
  puts $result [format "%s %s cells %d power_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f\
    excluded %d excluded_mw %.4f macros %d macros_mw %.4f annotated_pct %.1f parasitics %s" $test $level \
    [llength $cells] [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [llength $excluded] [expr {$left_out * 1e3}] [llength $macros] [expr {$macro * 1e3}] \
    [expr {100.0 * $annotated / ($annotated + $missing)}] $parasitics]
  flush $result
}
close $result
