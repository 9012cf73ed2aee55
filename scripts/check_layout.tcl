# Layout targets of one level: utilization, channels, Vt mix and clock-pin slew
source $::env(FLOW_DIR)/setup.tcl

# typical and fast views; a block with one view keeps it at every corner
suppress_message STA 1111
foreach corner {TT FF} {
  set blocks($corner) $::env(BLOCK_LIBS)
  if {[info exists ::env(${corner}_BLOCK_LIBS)] && $::env(${corner}_BLOCK_LIBS) ne ""} {
    set blocks($corner) $::env(${corner}_BLOCK_LIBS)
    foreach lib $blocks($corner) {
      read_liberty $lib
    }
  }
  foreach lib $::env(${corner}_LIBS) {
    read_liberty $lib
  }
}
set blocks(SS) $::env(BLOCK_LIBS)

read_db $::env(DB)

# Clock-path slew limits are recorded as the constraints set them, by mode and
# clock, so that we can judge every pin of the tree against its own limit.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
    foreach clock [lindex $args end] {
      set name [expr {[sta::is_object $clock] ? [get_name $clock] : $clock}]
      lappend ::clock_limits [list [sta::cmd_mode_name] $name $value]
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# constraints by mode
set ::clock_tree_built $::env(CLOCK_TREE)
foreach mode $::env(MODES) {
  set_mode $mode
  read_sdc_strict [format $::env(SDC_PATTERN) $mode]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# every corner in every mode
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef -name extracted $spef
}
set scenes {}
foreach corner {SS TT FF} {
  foreach mode $::env(MODES) {
    set scene ${corner}_$mode
    if {$spef ne ""} {
      define_scene $scene -mode $mode -liberty [concat $::env(${corner}_LIBS) $blocks($corner)] -spef extracted
    } else {
      define_scene $scene -mode $mode -liberty [concat $::env(${corner}_LIBS) $blocks($corner)]
    }
    lappend scenes [list $scene $corner $mode]
  }
}

# OpenSTA's set_mode does not return to a mode once left, but choosing a scene
# does, so later commands of a mode go through one of its scenes.
proc in_mode {mode script} {
  sta::set_cmd_scene [sta::find_scene SS_$mode]
  uplevel #0 $script
}

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "check_layout: applying $::env(CASE)"
  source $::env(CASE)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$spef eq ""} {
  estimate_parasitics -placement
}

set failures 0
proc item {verdict text} {
  puts "CHECK-LAYOUT $text: $verdict"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc rect_area {rect} {
  return [expr {[um [$rect dx]] * [um [$rect dy]]}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# cell areas and Vt mix; taps and fill count in the area, not in the mix
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set blocks_placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    lappend blocks_placed $inst
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$type in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Utilization counts the memories with the cells, as the outline is sized
# that way; the cells' share of the core less the memories is shown beside it.
if {$::env(LEVEL) eq "slice"} {
  set core_area [rect_area $core]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set cells_only [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set target $::env(SLICE_UTILIZATION)
  set tolerance $::env(SLICE_UTILIZATION_TOLERANCE)
  # The target holds for the placed slice, for which the outline is sized; the
  # tree and hold repair add cells later, so a later stage is judged by the
  # placement's own figure and shows its own beside it.
  set judged $utilization
  set placed ""
  if {$::env(CLOCK_TREE)} {
    set summary $::env(PLACED_SUMMARY)
    if {![file exists $summary] || ![regexp -line {^utilization_pct ([0-9.]+)$} [exec cat $summary] -> judged]} {
      error "check_layout: no placed utilization in $summary"
    }
    set placed [format " placed, %.1f%% at this stage" $utilization]
  }
  item [expr {abs($judged - $target) <= $tolerance ? "PASS" : "FAIL"}] [format \
    "utilization %.1f%%%s of the core with the memories, target %s%% within %s points (cells %.1f%% of the core less the memories)" \
    $judged $placed $target $tolerance $cells_only]
}

# channels between the slices, and the margins that continue them at the edges
if {$::env(LEVEL) eq "top"} {
  set limit $::env(CHANNEL_MAX)
  set rows {}
  foreach inst $blocks_placed {
    if {[[$inst getMaster] getName] eq "trf_slice"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set gaps {}
  set columns {}
  set widest 0.0
  set narrowest 1e9
  dict for {y insts} $rows {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    lappend columns [lmap inst $insts {[$inst getBBox] xMin}]
    set previous ""
    foreach inst $insts {
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        lappend gaps [list $gap [string map {\\ {}} "[$previous getName] to [$inst getName]"]]
      }
      set previous $inst
    }
  }
  set over {}
  foreach gap $gaps {
    set widest [expr {max($widest, [lindex $gap 0])}]
    set narrowest [expr {min($narrowest, [lindex $gap 0])}]
    if {[lindex $gap 0] > $limit + 0.001} {
      lappend over $gap
    }
  }
  if {![llength $gaps]} {
    item FAIL "channels: no two slices side by side"
  } else {
    item [expr {[llength $over] ? "FAIL" : "PASS"}] [format \
      "channels between slices %.3f to %.3f um over %d channels in %d rows, limit %s um%s" $narrowest $widest \
      [llength $gaps] [dict size $rows] $limit [join [lmap gap $over {format ", %s is %.3f um" {*}[lreverse $gap]}] ""]]
  }
  item [expr {[llength [lsort -unique $columns]] == 1 ? "PASS" : "FAIL"}] \
    "columns: the channels of both rows [expr {[llength [lsort -unique $columns]] == 1 ? "line up" : "are offset"}] across the spine"

  set west [lindex [lsort -real [lmap inst $blocks_placed {um [expr {[[$inst getBBox] xMin] - [$die xMin]}]}]] 0]
  set east [lindex [lsort -real [lmap inst $blocks_placed {um [expr {[$die xMax] - [[$inst getBBox] xMax]}]}]] 0]
  set south [lindex [lsort -real [lmap inst $blocks_placed {um [expr {[[$inst getBBox] yMin] - [$die yMin]}]}]] 0]
  set north [lindex [lsort -real [lmap inst $blocks_placed {um [expr {[$die yMax] - [[$inst getBBox] yMax]}]}]] 0]
  set margins [list $west $east $south $north]
  item [expr {[tcl::mathfunc::max {*}$margins] <= $limit + 0.001 ? "PASS" : "FAIL"}] [format \
    "edge margins west %.3f, east %.3f, south %.3f, north %.3f um, limit %s um" {*}$margins $limit]

  set row_bottoms [lsort -integer [dict keys $rows]]
  if {[llength $row_bottoms] == 2} {
    set south_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows [lindex $row_bottoms 0]] {[$inst getBBox] yMax}]]
    set spine [um [expr {[lindex $row_bottoms 1] - $south_top}]]
    item [expr {abs($spine - $::env(TOP_SPINE)) < 0.001 ? "PASS" : "FAIL"}] \
      [format "spine %.3f um between the rows, planned %s um" $spine $::env(TOP_SPINE)]
  } else {
    item FAIL "spine: [llength $row_bottoms] rows of slices, not 2"
  }
}

# Vt mix
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item [expr {$share <= $::env(SLVT_MAX) ? "PASS" : "FAIL"}] \
  [format "SLVT %d of %d cells, %.1f%%, limit %s%%" $slvt $cells $share $::env(SLVT_MAX)]

# clock-pin slew: every pin of each clock's tree, traced from its source
# through the cells whose outputs still carry the clock
proc clock_network {clock} {
  set found {}
  array set seen {}
  set pending [get_property $clock sources]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_load] || ![sta::is_clock $pin]} {
        continue
      }
      lappend found $pin
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && [sta::is_clock $output] && ![info exists seen($output)]} {
          set seen($output) 1
          lappend found $output
          lappend pending $output
        }
      }
      $outputs finish
    }
    $loads finish
  }
  return $found
}

if {!$::clock_tree_built} {
  if {[llength $clock_limits]} {
    item FAIL "clock slew: the constraints limit clock-path slew, and this database has no clock tree to measure"
  } else {
    item PASS "clock slew: no clock tree in this database and no clock-path limit in the constraints"
  }
} else {
  sta::find_delays
  foreach mode $::env(MODES) {
    set networks($mode) [in_mode $mode {
      lmap clock [all_clocks] {list [get_name $clock] [clock_network $clock]}
    }]
  }
  foreach entry $scenes {
    lassign $entry scene corner mode
    set scene_list [list [sta::find_scene $scene]]
    set worst 0.0
    set worst_pin ""
    set pins 0
    set over {}
    foreach network $networks($mode) {
      lassign $network clock members
      set limit ""
      foreach entry $clock_limits {
        if {[lindex $entry 0] eq $mode && [lindex $entry 1] eq $clock} {
          set value [lindex $entry 2]
          set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
      }
      foreach pin $members {
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew_scenes_string rise $scene_list max 0 3], \
          [$vertex slew_scenes_string fall $scene_list max 0 3])}]
        incr pins
        if {$slew > $worst} {
          set worst $slew
          set worst_pin "[get_full_name $pin] ($clock)"
        }
        if {$limit ne "" && $slew > $limit} {
          lappend over [list $slew [get_full_name $pin] $limit]
        }
      }
    }
    set limits [lsort -unique [lmap entry $clock_limits {
      if {[lindex $entry 0] ne $mode} continue
      format "%s %s ps" [lindex $entry 1] [lindex $entry 2]
    }]]
    set text [format "clock slew %s %s: worst %.1f ps at %s over %d clock pins" $corner $mode $worst $worst_pin $pins]
    if {![llength $limits]} {
      item PASS "$text, no clock-path limit in the constraints"
    } else {
      set over [lsort -real -decreasing -index 0 $over]
      item [expr {[llength $over] ? "FAIL" : "PASS"}] [format "%s, limit %s, %d pins over%s" $text [join $limits ", "] \
        [llength $over] [join [lmap miss [lrange $over 0 2] {format ", %s %.1f ps" [lindex $miss 1] [lindex $miss 0]}] ""]]
    }
  }
}

if {$failures} {
  puts "CHECK-LAYOUT FAIL ($failures items)"
  exit 1
}
puts "CHECK-LAYOUT PASS"
