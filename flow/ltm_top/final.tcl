source flow/ltm_top/setup.tcl
# the last ECO round's database, or the routed one for a pass without the ECO rounds
set source [expr {[info exists ::env(LTM_TOP_FINAL_FROM)] ? $::env(LTM_TOP_FINAL_FROM) : "5_5_eco"}]
read_db $build/$source.odb

# every row is filled before routing, in route.tcl and the ECO
global_connect
check_placement -verbose

# the database and DEF before any extraction, and the netlist without tap, fill and decap
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build/6_final.v
