# Functional-mode scan inputs: the setup false path from scan_in has to be true
#
# Run by sta with LIBS, TOP_NETLIST, SLICE_NETLIST and OUT in the environment. Every
# timing endpoint that a scan input reaches, through the slices too, must be the SI
# pin of a scan flop whose SE pin is 0 with the mode's case analysis, so that the
# scan multiplexer never passes it.

proc fail {message} {
  puts "SCAN-FUNC FAIL $message"
  exit 1
}

foreach name {LIBS TOP_NETLIST SLICE_NETLIST OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design trf_top
set ::clock_tree_built 1
source flow/sdc/trf_top.func.sdc

# A damaged case may hold a chain head's shift enable high.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

file mkdir $::env(OUT)
set file [open $::env(OUT)/scan_func_endpoints.txt w]
set ports 0
set endpoints 0
set wrong 0
foreach port [get_ports scan_in*] {
  incr ports
  set reached 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    incr reached
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    set enable [get_pins -quiet $cell/SE]
    set value [expr {$enable eq "" ? "none" : [sta::pin_sim_logic_value $enable]}]
    puts $file "[get_full_name $port] $name SE=$value"
    if {[get_property $pin lib_pin_name] ne "SI" || $value ne "0"} {
      puts "SCAN-FUNC wrong endpoint [get_full_name $port] -> $name (SE $value)"
      incr wrong
    }
  }
  if {$reached == 0} {
    puts "SCAN-FUNC wrong [get_full_name $port] reaches no endpoint"
    incr wrong
  }
  incr endpoints $reached
}
close $file

puts "SCAN-FUNC $ports scan inputs, $endpoints endpoints, $wrong not a deselected SI pin"
if {$ports == 0} {
  fail "no scan input found"
}
if {$wrong != 0} {
  fail "$wrong endpoints"
}
puts "SCAN-FUNC PASS"
exit 0
