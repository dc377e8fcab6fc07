source flow/ltm_pipe/settings.tcl
source flow/ltm_pipe/corners.tcl
set corner $::env(LTM_PIPE_CORNER)
set tag [dict get {WC SS TC TT BC FF} $corner]

# The hand-off views come from the final database. Early views come from the built tree
# (4_cts), with estimated wires, so that the top can be floorplanned, placed, given its tree
# and routed while the partition is routed; the top's ECO and its sign-off read the final
# views.
set source [expr {[info exists ::env(LTM_PIPE_VIEW_SOURCE)] ? $::env(LTM_PIPE_VIEW_SOURCE) : "6_final"}]
set early [expr {$source ne "6_final"}]
read_db $build/$source.odb
set views [expr {$early ? "$build/views_early" : "$build/views"}]
file mkdir $views

foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

if {$early} {
  # the placement estimate, with the clock trunk on M5 and M6 as the tree was built
  trunk_layers
  set parasitics {estimate_parasitics -placement}
} else {
  # parasitics of the routed wires; ASAP7 has one set of extraction rules for all corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/ltm_pipe_$tag.spef
  set parasitics [list read_spef $views/ltm_pipe_$tag.spef]
}

# Without the port drivers, which write_timing_model would count into every arc. The block's
# derates stay in the arcs, so a top that derates these cells again is on the safe side.
set ::ltm_view_model 1
read_built_constraints func $parasitics

write_timing_model -library_name ltm_pipe_$tag -cell_name ltm_pipe $views/ltm_pipe_$tag.lib
if {$corner eq "WC"} {
  # The partition owns M1 to M6 over its core. The routed block's shapes leave gaps there, and
  # before routing some layers are empty; an obstruction on each, never saved, gives the early
  # and the final abstract the same full blockages, and the top routes over the partition on M7
  # only. It reaches down to the die's south edge, which has no pins: the routed block's wires
  # below the core (to y = 0.091 um) otherwise made the final abstract's blockage larger than the
  # early one's.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  for {set i 1} {$i <= 6} {incr i} {
    odb::dbObstruction_create $block [$tech findLayer M$i] \
      [$core xMin] [$die yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/ltm_pipe.lef
  if {!$early} {
    write_sdc -no_timestamp $views/ltm_pipe.sdc
    write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $views/ltm_pipe.v
  }
}
