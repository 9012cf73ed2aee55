# Static IR drop of one level at full load, by rail
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "ir_drop: applying $::env(CASE)"
  source $::env(CASE)
}

set block [ord::get_db_block]

# Cells that repair added after the grid was built can lack their supply
# connections, and the analysis would leave their current out. They are
# connected here for the analysis alone, and counted.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      break
    }
  }
}
if {$loose} {
  global_connect
  puts "IR grid: $loose cells of the database have an unconnected supply pin, connected for this analysis"
}

set level $::env(LEVEL)
set supply $::env(SUPPLY)
set limit $::env(LIMIT_PCT)
set out $::env(OUT_DIR)

proc finish {verdict message} {
  puts "IR $verdict: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Memories by the specification: a 256x128 at 2.0 mW and the smaller ones at
# 1.0 mW when selected in every cycle, any of them at 0.05 mW deselected.
set selected_mw {fakeram_256x128 2.0 fakeram7_256x32 1.0 fakeram7_128x64 1.0}
set deselected_mw 0.05

proc memory_mw {master rate} {
  return [expr {$rate * [dict get $::selected_mw $master] + (1.0 - $rate) * $::deselected_mw}]
}

# select rate of every memory in a slice's full-load activity: the share of
# the window in which its chip enable is high
proc select_rates {saif} {
  set rates {}
  set duration 0
  set instance ""
  set file [open $saif]
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^ \(INSTANCE (\S+)} $line -> instance]} {
      continue
    }
    if {[regexp {^\s+\(ce_in \(T0 \d+\) \(T1 (\d+)\)} $line -> high] && $instance ne ""} {
      dict set rates $instance [expr {double($high) / $duration}]
    }
  }
  close $file
  return $rates
}

# The activity's names hold no slash, so the instances take a dot in its place.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0 && ![$inst rename [string map {/ .} $name]]} {
    finish FAIL "$name cannot be renamed"
  }
}

# OpenSTA gives every pin of a clock network the clock's full rate and ignores
# the activity there, so the clocks are removed. A virtual clock of the core
# period stays, because pins that the run does not cover (cells added after
# the power run's stage) take a default activity per cycle of the fastest
# clock, and without one their power is undefined.
delete_clock [all_clocks]
create_clock -name activity -period $::env(CLOCK_PERIOD_PS)

# full-load power: the power run's workload activity, or a given total
set power_dir $::env(POWER_DIR)
set levels_file $power_dir/levels.txt
set scopes_file $power_dir/workload.pins.log
set overrides_mw 0.0
set feed_scope ""
if {[file exists $levels_file] && [file exists $scopes_file]} {
  set cells_mw {}
  set file [open $levels_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^workload (slice\d+) .* power_mw (\S+)} $line -> name power]} {
      dict set cells_mw $name $power
    }
  }
  close $file
  set slices {}
  set file [open $scopes_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^power.py: \S+/(g_slice\S+): } $line -> scope]} {
      lappend slices $scope
    }
  }
  close $file
  if {![llength $slices] || [llength $slices] != [dict size $cells_mw]} {
    finish FAIL "$scopes_file names [llength $slices] slices, $levels_file [dict size $cells_mw]"
  }

  # The top sees each slice as one block, so the memories are told apart by
  # their instance names there.
  set slice_mw {}
  set memories {}
  foreach scope $slices {
    set index [lsearch -exact $slices $scope]
    set rates [select_rates $power_dir/workload.slice$index.saif]
    if {[dict size $rates] != 7} {
      finish FAIL "$power_dir/workload.slice$index.saif has [dict size $rates] memory chip enables, not 7"
    }
    set total [dict get $cells_mw slice$index]
    dict for {name rate} $rates {
      set master [expr {[string match *reorder_buffer* $name] ? "fakeram_256x128" : \
        [string match *tag_table* $name] ? "fakeram7_256x32" : "fakeram7_128x64"}]
      set total [expr {$total + [memory_mw $master $rate]}]
    }
    dict set slice_mw $scope $total
    dict set memories $scope $rates
  }
  set feed_scope [lindex [lsort -real -decreasing -stride 2 -index 1 $slice_mw] 0]

  if {$level eq "slice"} {
    set index [lsearch -exact $slices $feed_scope]
    set activity $power_dir/workload.slice$index.saif
    set rates [dict get $memories $feed_scope]
    puts [format "IR load: activity of %s (slice%d), the busiest at %.3f mW with its memories" \
      $feed_scope $index [dict get $slice_mw $feed_scope]]
  } else {
    set activity $power_dir/workload.top.saif
  }
  read_saif -scope $::env(DESIGN) $activity
  report_activity_annotation

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {$level eq "slice" && [dict exists $selected_mw $master]} {
      if {![dict exists $rates $name]} {
        finish FAIL "no chip enable activity of $name in $activity"
      }
      set power [memory_mw $master [dict get $rates $name]]
      puts [format "IR load: %s %s selected in %.1f%% of cycles, %.3f mW" $master $name \
        [expr {100.0 * [dict get $rates $name]}] $power]
    } elseif {$level eq "top" && $master eq "trf_slice"} {
      if {![dict exists $slice_mw $name]} {
        finish FAIL "no full-load power of $name in $levels_file"
      }
      set power [dict get $slice_mw $name]
      puts [format "IR load: %s %.3f mW, standard cells and memories" $name $power]
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set overrides_mw [expr {$overrides_mw + $power}]
  }
} elseif {[info exists ::env(TOTAL_MW)] && $::env(TOTAL_MW) ne ""} {
  # Without the run's activity the cells share a given total in proportion to
  # their power at the default activity, and every memory counts as selected
  # in every cycle.
  puts "IR load: no workload activity in $power_dir, the cells share a given $::env(TOTAL_MW) mW"
  set scene [sta::cmd_scene]
  set cells {}
  set sum 0.0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set power [lindex [sta::instance_power $cell $scene] 3]
    lappend cells [list [$inst getName] $power]
    set sum [expr {$sum + $power}]
  }
  set scale [expr {$::env(TOTAL_MW) * 1e-3 / $sum}]
  foreach cell $cells {
    set_pdnsim_inst_power -inst [lindex $cell 0] -power [expr {[lindex $cell 1] * $scale}]
  }
  set overrides_mw $::env(TOTAL_MW)
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $selected_mw $master]} {
      set power [dict get $selected_mw $master]
    } elseif {$master eq "trf_slice"} {
      set power $::env(SLICE_MW)
      if {$feed_scope eq ""} {
        set feed_scope [plain [$inst getName]]
      }
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set overrides_mw [expr {$overrides_mw + $power}]
  }
} else {
  finish FAIL "no workload power in $power_dir and no TOTAL_MW given"
}

# the level's total as the grid analysis takes it
set own_mw 0.0
if {![info exists scale]} {
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set own_mw [expr {$own_mw + 1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
}
set total_mw [expr {$own_mw + $overrides_mw}]
puts [format "IR load: %.3f mW in all" $total_mw]

# Sources. The top is fed from its bumps: each rail on a square pitch, the two
# rails interleaved by half a pitch in both directions, and the whole pattern
# centred on the die. A bump lands on the nearest strap of its own net on the
# top layer and feeds every node of that layer under its pad.
#
# A slice is fed where the top's grid lands on its supply pins, the vias from
# its M6 pins up to the top's M7 straps, over the busiest slice in the top's
# database. The drop from the bumps down to those vias is the top's share, so
# the two levels' drops add up without counting any path twice.
proc straps {net} {
  set top 0
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer > $top} {
        set top $layer
        set boxes {}
      }
      if {$layer == $top} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  return [list $top $boxes]
}

if {$level eq "top"} {
  source [file join [file dirname [info script]] bumps.tcl]
  set pitch $::env(BUMP_PITCH)
  set pad $::env(BUMP_SIZE)
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
} else {
  if {![file exists $::env(FEED_DB)]} {
    finish FAIL "no top database $::env(FEED_DB) to place the slice's feeds"
  }
  set feed_db [odb::dbDatabase_create]
  odb::read_db $feed_db $::env(FEED_DB)
  set feed_block [[$feed_db getChip] getBlock]
  set feed_inst ""
  foreach inst [$feed_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DESIGN) && ($feed_scope eq "" || [plain [$inst getName]] eq $feed_scope)} {
      set feed_inst $inst
      break
    }
  }
  if {$feed_inst eq ""} {
    finish FAIL "no $::env(DESIGN) $feed_scope in $::env(FEED_DB)"
  }
  set frame [$feed_inst getBBox]
  set orient [$feed_inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    finish FAIL "[$feed_inst getName] is placed $orient"
  }
}

set summary {}
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources $out/$net.vsrc
  set file [open $sources w]
  set count 0
  if {$level eq "top"} {
    lassign [straps [$block findNet $net]] top boxes
    foreach {x y} [bump_sites $net $width $height $pitch] {
      set nearest 1e9
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set point [list $px $py]
        }
      }
      puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $pad $voltage]
      incr count
    }
    puts [format "IR %s: %d bumps at a %s um pitch on the M%d straps, %s um pads" $net $count $pitch $top $pad]
  } else {
    foreach swire [[$feed_block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$frame xMin] || $x >= [$frame xMax] || $y <= [$frame yMin] || $y >= [$frame yMax]} {
          continue
        }
        set x [expr {$orient in {R0 MX} ? $x - [$frame xMin] : [$frame xMax] - $x}]
        set y [expr {$orient in {R0 MY} ? $y - [$frame yMin] : [$frame yMax] - $y}]
        set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $size $voltage]
        incr count
      }
    }
    puts [format "IR %s: %d feeds from the top's M7 straps over %s" $net $count [plain [$feed_inst getName]]]
  }
  close $file
  if {!$count} {
    finish FAIL "no sources for $net"
  }

  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $sources -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt

  # worst drop at any cell or memory pin
  set worst 0.0
  set where ""
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y value
    set drop [expr {abs($value - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at %.1f, %.1f um" [plain $inst] $x $y]
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  lappend summary [format "IR %s %s: worst drop %.2f mV, %.3f%% of %.2f V (limit %s%%) at %.1f mW, %s: %s" \
    $::env(DESIGN) $net [expr {$worst * 1e3}] $percent $supply $limit $total_mw $where \
    [expr {$percent <= $limit ? "PASS" : "FAIL"}]]
}

# maps of both rails, drawn on the lowest layer
proc draw_maps {out} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::fit
  set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 800.0}]
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop rebuild
    save_image -resolution $resolution $out/$::env(DESIGN)_$net.png
  }
}
gui::show "draw_maps $out" false

foreach line $summary {
  puts $line
}
set misses [llength [lsearch -all $summary "*: FAIL"]]
if {$misses} {
  finish FAIL "$misses of 2 rails over the limit"
}
finish PASS "both rails within $limit% of the supply"
