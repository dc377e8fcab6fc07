# the routed wires of one stage; ASAP7 has one set of extraction rules for all corners
source flow/ltm_top/setup.tcl
set stage $::env(LTM_TOP_STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/spef
write_spef $build/spef/$stage.spef
