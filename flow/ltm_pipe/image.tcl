source flow/ltm_pipe/settings.tcl
read_db $build/3_place.odb
write_def $build/3_place.def
