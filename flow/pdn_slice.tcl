# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' supply bars run on M4 across their full width; the M5 straps
# above them take them down.
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name memories -macro -cells $memories -halo $::env(SLICE_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# pdngen also makes pins of the M1 and M2 rails where they meet the die edge;
# the slice's supply pins are its M6 straps alone.
foreach net {VDD VSS} {
  foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
    set kept 0
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        incr kept
      } else {
        odb::dbBox_destroy $box
      }
    }
    if {!$kept} {
      odb::dbBPin_destroy $pin
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
