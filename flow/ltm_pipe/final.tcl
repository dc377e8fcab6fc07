source flow/ltm_pipe/settings.tcl
read_db $build/5_4_eco.odb

# every row is filled before routing, in route.tcl
global_connect
check_placement -verbose

# the database and DEF before any extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
