source flow/ltm_pipe/settings.tcl
read_db $build/3_place.odb
set corner $::env(LTM_PIPE_CORNER)
set tag [dict get {WC SS TC TT BC FF} $corner]

# Without the port drivers, which write_timing_model would count into every arc. The block's
# derates stay in the arcs, so a top that derates these cells again is on the safe side.
set ::ltm_view_model 1
load_timing $corner
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ltm_pipe_$tag -cell_name ltm_pipe $build/views/ltm_pipe_$tag.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $build/views/ltm_pipe.lef
}
