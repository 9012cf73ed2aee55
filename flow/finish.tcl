# Fill, the final database and its hand-off views, and extraction
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
load_stage $out/$::env(ROUTED_STAGE).odb

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v
file copy -force $::env(SDC) $out/final.sdc

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner ss $out/final.spef
read_spef -corner ff $out/final.spef

stage_report finish
