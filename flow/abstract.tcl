# Hand-off views: abstract LEF, and a timing model at the session's corner
#
# The model is written from the SDC without its set_driving_cell lines, since
# write_timing_model would count the clock port's driver into every arc. Each
# corner gets a session of its own, so that no view takes another corner's delays.
# The scan enable is left free, so that the model keeps the shift arcs (scan_in
# into the chains, and the clock to scan_out, which scan_en gates) beside the
# functional ones; the top holds scan_en in each of its modes.
source $::env(FLOW_DIR)/setup.tcl

# The views come from the final database and its extraction, or from the
# stage that ABSTRACT_DB and ABSTRACT_SPEF name, into ABSTRACT_OUT.
set source_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out/final.odb"}]
set source_spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : "$out/final.spef"}]
set views [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $out}]
file mkdir $views

set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set held [regsub -all -line {^set_case_analysis 0 \[get_ports scan_en\]$} $text {} text]
if {$held != 1} {
  error "abstract: expected one case analysis on scan_en in $::env(SDC), found $held"
}
set model_sdc $views/abstract_$corner.sdc
set file [open $model_sdc w]
puts $file $text
close $file

# routed level with its extracted parasitics and propagated clock
set ::clock_tree_built 1
load_stage $source_db $model_sdc
read_spef $source_spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
