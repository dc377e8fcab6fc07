source flow/ltm_pipe/settings.tcl
read_db $build/$::env(LTM_PIPE_STAGE).odb

# ASAP7 has one set of extraction rules for all corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $build/spef
write_spef $build/spef/$::env(LTM_PIPE_STAGE).spef
