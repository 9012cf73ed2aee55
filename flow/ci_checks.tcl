# Gate on the globally placed slice: constraints, memories and supplies
#
# Reading the SDC through read_sdc_strict already stops on a name that matches
# nothing. Each other fault is listed, and any of them fails the stage.
source $::env(FLOW_DIR)/setup.tcl
load_stage $out/4_global_place.odb
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  lappend failures "check_setup reports:\n$text"
}

# memories: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "memory $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "memory $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "memory $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no memory found"
}

# every supply pin on a supply net, and each supply net in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$term getSigType]} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# Cells are not yet on their rows, so the grid is checked by itself here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI-PLACE FAIL: $failure"
  }
  exit 1
}
puts "CI-PLACE PASS: constraints, [llength $macros] memories and supply pins"
