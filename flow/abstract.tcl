# Hand-off views: abstract LEF, and a timing model at the session's corner
#
# The model is written from the SDC without its set_driving_cell lines, since
# write_timing_model would count the clock port's driver into every arc. Each
# corner gets a session of its own, so that no view takes another corner's delays.
source $::env(FLOW_DIR)/setup.tcl

set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $out/abstract_$corner.sdc
set file [open $model_sdc w]
puts $file $text
close $file

# routed level with its extracted parasitics and propagated clock
set ::clock_tree_built 1
load_stage $out/final.odb $model_sdc
read_spef $out/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
