# Standard-cell power of the top by unit, split into clock tree, clock pins, registers and logic
source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(DB)
read_spef $::env(SPEF)
delete_clock [all_clocks]

set block [ord::get_db_block]

# Clock network: buffers, inverters and gates reached from the clock port. A tree cell
# counts for the unit of its register sinks when they all lie in one unit, and otherwise
# for the trunk behind the nearest gate above it.
set sinks_of [dict create]
set parent_of [dict create]
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [dict exists $sinks_of [$inst getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB|ICG)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set sinks {}
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
          foreach sink [[$out getNet] getITerms] {
            if {[$sink isInputSignal]} {
              lappend sinks [[$sink getInst] getName]
              dict set parent_of [[$sink getInst] getName] [$inst getName]
            }
          }
        }
      }
      dict set sinks_of [$inst getName] $sinks
    }
  }
  set nets $next
}

proc unit_of {name} {
  if {[string match *u_slice $name]} {
    return "slice clock branch"
  }
  if {[regexp {^([^/]+)/} $name -> unit]} {
    regsub -all {\\?\[[0-9]+\\?\]} $unit {[]} unit
    return $unit
  }
  foreach {pattern unit} {hold* "hold buffers" input* "port buffers" output* "port buffers"
                          dma_* "DMA repeaters"} {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return "top level"
}

proc trunk_of {cell} {
  upvar parent_of parent_of block block
  while {[dict exists $parent_of $cell]} {
    set cell [dict get $parent_of $cell]
    if {[string match ICG* [[[$block findInst $cell] getMaster] getName]]} {
      return "trunk, [unit_of $cell]"
    }
  }
  return "trunk, free running"
}

proc tree_unit {cell} {
  upvar sinks_of sinks_of tree_units tree_units parent_of parent_of block block
  if {[dict exists $tree_units $cell]} {
    return [dict get $tree_units $cell]
  }
  set units {}
  foreach sink [dict get $sinks_of $cell] {
    if {[dict exists $sinks_of $sink] && ![llength [dict get $sinks_of $sink]]} {
      continue
    }
    set unit [expr {[dict exists $sinks_of $sink] ? [tree_unit $sink] : [unit_of $sink]}]
    if {$unit ni $units} {
      lappend units $unit
    }
  }
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : [trunk_of $cell]}]
  dict set tree_units $cell $unit
  return $unit
}
set tree_units [dict create]

# Cells with their units and kinds. The DMA bus flops stay out, as in the power ratios.
set cells {}
set flops {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[dict exists $sinks_of $name]} {
    # the tree's dummy loads count with the cell that drives them
    set driver [expr {[llength [dict get $sinks_of $name]] ? $name : [dict get $parent_of $name]}]
    lappend cells [list $cell [tree_unit $driver] tree]
  } elseif {[$master isSequential]} {
    if {![string match u_dma/stage_west* $name] && ![string match u_dma/dma_out* $name]} {
      lappend cells [list $cell [unit_of $name] registers]
      lappend flops [list $cell [unit_of $name]]
    }
  } else {
    lappend cells [list $cell [unit_of $name] logic]
  }
}

# SAIF names cannot hold a slash, as in the power script
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    $inst rename [string map {/ .} $name]
  }
}
read_saif -scope trf_top $::env(SAIF)

proc add {unit kind value} {
  upvar power power
  foreach column {tree pins registers logic} {
    if {![dict exists $power $unit $column]} {
      dict set power $unit $column 0.0
    }
  }
  dict set power $unit $kind [expr {[dict get $power $unit $kind] + $value}]
}

set scene [sta::cmd_scene]
set power [dict create]
foreach item $cells {
  lassign $item cell unit kind
  add $unit $kind [lindex [sta::instance_power $cell $scene] 3]
}

# The clock pins' share of each flop is its power with every other pin held still.
set still {}
foreach item $flops {
  foreach pin [get_pins -of_objects [lindex $item 0]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend still $pin
    }
  }
}
set_power_activity -pins $still -density 0 -duty 0.5
foreach item $flops {
  lassign $item cell unit
  set pins [lindex [sta::instance_power $cell $scene] 0]
  add $unit registers [expr {-$pins}]
  add $unit pins $pins
}

set result [open $::env(RESULT) w]
puts $result [format "%-26s %10s %10s %10s %10s %10s" unit "clock tree" "clock pins" registers logic total]
set sums {0.0 0.0 0.0 0.0}
foreach unit [lsort [dict keys $power]] {
  set row {}
  foreach kind {tree pins registers logic} {
    lappend row [expr {1e3 * [dict get $power $unit $kind]}]
  }
  set sums [lmap sum $sums part $row {expr {$sum + $part}}]
  puts $result [format "%-26s %10.3f %10.3f %10.3f %10.3f %10.3f" $unit {*}$row [tcl::mathop::+ {*}$row]]
}
puts $result [format "%-26s %10.3f %10.3f %10.3f %10.3f %10.3f" total {*}$sums [tcl::mathop::+ {*}$sums]]
close $result
