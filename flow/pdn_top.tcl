# Top power grid: rails and M5/M6 straps for the top's own cells, M7 straps that
# also land on the slices' M6 supply pins, and an M8/M9 mesh under the bumps
source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells, spine and channels
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
lassign $::env(TOP_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper grid. The M6-M7 and M8-M9 cut pitches keep pdngen's via arrays within
# the kit's via spacing rules, which its defaults break. M8 and M9 carry each
# bump's current across the spine, and at a 25 um pitch the spine's VDD rail
# dropped 1.79% at full load against the top's 1.6%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are their M6 straps; the M7 straps above take them up.
define_pdn_grid -name slices -macro -cells trf_slice -halo 2
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# The DMA bus pins on M6, and their first 2 um of track, must clear the M6 straps
# by the kit's spacing to wide M6 (0.072 um).
set blocked 0
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach port [get_ports {dma_in* dma_out*}] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin xMax] + 2000 >= [$box xMin] && [$pin xMin] - 2000 <= [$box xMax] &&
            [$pin yMax] + 72 > [$box yMin] && [$pin yMin] - 72 < [$box yMax]} {
          incr blocked
        }
      }
    }
  }
}
if {$blocked} {
  error "pdn: $blocked DMA bus pins on M6 lie nearer than 0.072 um to an M6 strap"
}
puts "pdn: [llength [get_ports {dma_in* dma_out*}]] DMA bus pins clear of the M6 straps"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_pdn.odb
