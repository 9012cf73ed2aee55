# Port registers and clock arrivals
#
# Port budgets count from the mean clock arrival, and sign-off holds every
# register on a path from or to a data port to within 5% of the period of it.
# The clock tree stage places these registers' arrivals, and the top's ECO
# stage corrects them on the routed parasitics. Needs pin_name from
# flow/clock_procedures.tcl.

proc data_ports {ports} {
  set found {}
  foreach port $ports {
    if {![regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|test_mode|scan_en|ahb_.*)$} [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

# arrival at a clock pin of CTS_CLOCK_NET's clock in one scene (ps), or "" if
# the clock does not reach it
proc clock_arrival_ps {pin scene} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [string map {\\ {}} $pin]] vertices] 0] rise 1]
  if {![dict exists $times $::env(CTS_CLOCK_NET) $scene]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $::env(CTS_CLOCK_NET) $scene]]
}

# clock pins (dbITerm) of the registers on a data port's path that the clock reaches
proc port_register_clock_pins {} {
  set found [dict create]
  sta::worst_slack_cmd max
  foreach pin [concat [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] \
    [get_fanin -to [data_ports [all_outputs]] -flat]] {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} {
      continue
    }
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
      continue
    }
    if {[clock_arrival_ps [pin_name $clock_pin] ss] ne ""} {
      dict set found [pin_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

# each port register's arrival less the mean arrival, in one scene (ps)
proc port_offsets {registers scene} {
  set mean [mean_clock_arrival $::env(CTS_CLOCK_NET) $scene]
  return [lmap iterm $registers {expr {[clock_arrival_ps [pin_name $iterm] $scene] - $mean}}]
}
