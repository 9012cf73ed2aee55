# Session set-up for every OpenROAD stage of both levels
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
file mkdir $out/reports

# views at one corner, the slow one unless CORNER names another; the kit's
# Liberty has timing groups on output pins that OpenSTA skips
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
suppress_message STA 1212
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(${corner}_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# A name in the SDC that matches nothing stops the stage, where OpenSTA would
# only warn and drop it from the constraint. Each pattern is looked up alone.
proc read_sdc_strict {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::lenient_$command
    proc ::$command {args} [string map [list NAME $command] {
      set found [::lenient_NAME {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
        return $found
      }
      set flags [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [::lenient_NAME {*}$flags [list $pattern]]]} {
          error "NAME $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  foreach command $commands {
    rename ::$command {}
    rename ::lenient_$command ::$command
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc load_stage {checkpoint {sdc ""}} {
  read_db $checkpoint
  read_sdc_strict [expr {$sdc eq "" ? $::env(SDC) : $sdc}]
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The kit gives M8 and M9 no resistance; these are its extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

