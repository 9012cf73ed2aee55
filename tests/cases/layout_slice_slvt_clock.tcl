# A damaged slice for check_layout: every RVT cell swapped to its SLVT twin,
# and a clock-path slew limit of 20 ps in every mode, which no tree meets
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

foreach mode $::env(MODES) {
  in_mode $mode {
    set_max_transition 20 -clock_path [get_clocks core_clk]
  }
}
