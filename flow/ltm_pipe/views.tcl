source flow/ltm_pipe/settings.tcl
source flow/ltm_pipe/corners.tcl
read_db $build/6_final.odb
set corner $::env(LTM_PIPE_CORNER)
set tag [dict get {WC SS TC TT BC FF} $corner]
set views $build/views
file mkdir $views

# parasitics of the routed wires; ASAP7 has one set of extraction rules for all corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ltm_pipe_$tag.spef

foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Without the port drivers, which write_timing_model would count into every arc. The block's
# derates stay in the arcs, so a top that derates these cells again is on the safe side.
set ::ltm_view_model 1
read_built_constraints func [list read_spef $views/ltm_pipe_$tag.spef]

write_timing_model -library_name ltm_pipe_$tag -cell_name ltm_pipe $views/ltm_pipe_$tag.lib
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/ltm_pipe.lef
  write_sdc -no_timestamp $views/ltm_pipe.sdc
  write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/ltm_pipe.v
}
