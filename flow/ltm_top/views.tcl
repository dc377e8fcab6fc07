# Hand-off views of the top for chip integration, from its final database, one corner a session: with
# several corners loaded, write_timing_model gives every view the slow delays. At each corner the routed
# wires' SPEF and a Liberty timing model; in the slow corner's session also the abstract LEF. The netlist
# (6_final.v), GDS (6_final.gds) and SDC (constraints/ltm_top_func.sdc) are written or kept elsewhere.
# LTM_TOP_VIEW_SOURCE names another database, to try the script before the final one exists.
source flow/ltm_top/corners.tcl
set tag $::env(LTM_TOP_CORNER)
set source [expr {[info exists ::env(LTM_TOP_VIEW_SOURCE)] ? $::env(LTM_TOP_VIEW_SOURCE) : "6_final"}]
set views $build/views
file mkdir $views

foreach lib [corner_libraries $tag] {
  read_liberty $lib
}
read_db $build/$source.odb

# parasitics of the routed wires, ASAP7 having one set of extraction rules for all corners; a database
# from before the route gets the placement estimate and no SPEF
if {[string match {[234]_*} $source]} {
  trunk_layers
  set parasitics {estimate_parasitics -placement}
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/ltm_top_$tag.spef
  set parasitics [list read_spef $views/ltm_top_$tag.spef]
}

# The constraints as built, without the board's driving cell on the inputs, which write_timing_model would
# count into every arc; the output load stays, as in the partition's views.
rename set_driving_cell ltm_set_driving_cell
proc set_driving_cell {args} {}
read_built_constraints $parasitics
rename set_driving_cell {}
rename ltm_set_driving_cell set_driving_cell

write_timing_model -library_name ltm_top_$tag -cell_name ltm_top $views/ltm_top_$tag.lib
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ltm_top.lef
}
