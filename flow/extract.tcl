# Extraction of the routed database, in a session of its own
#
# extract_parasitics rewrites the database's wires and drops the router's
# patches (496 open nets in sign-off when such a database was written back), so
# this session writes the SPEF only. EXTRACT_STAGE names the routed stage
# (8_detail_route unless set).
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_detail_route"}]
load_stage $out/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$stage.spef
