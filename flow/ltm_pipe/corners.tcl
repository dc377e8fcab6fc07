# Slow and fast corners in one session, for repair after the tree. OpenSTA has no derate for
# each corner, so the slow corner's serve both: fast-corner hold then takes the capture clock
# 10% late instead of 8%, a little harder than sign-off. The SDC is read by the stage.
proc load_slow_fast {} {
  define_corners slow fast
  foreach {corner key} {slow WC fast BC} {
    foreach lib [concat $::env(${key}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  set ::ltm_corner_role slow
  set_dont_use $::env(DONT_USE_CELLS)
  trunk_layers
}

# the trunk on M5 and M6, estimated as M5, whose resistance is the higher
proc trunk_layers {} {
  source $::env(SET_RC_TCL)
  source flow/common/clock_layers.tcl
  clock_trunk_layers [list M2 $::max_layer] {M5 M6}
  set_wire_rc -clock -layer M5
}

# After the tree the SDC takes the port budgets from the registers' mean clock arrival, so the
# parasitics come first; its output loads need them read again.
proc read_built_constraints {mode parasitics} {
  set ::clock_tree_built 1
  {*}$parasitics
  read_sdc constraints/ltm_pipe_$mode.sdc
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# Hold in function mode, then on the shift paths into SI. For the second pass the scan flops'
# SE is held at 1 and scan_en left free, so that the clock gates, whose SE is then free too,
# pass the clock as they do in shift; scan_en itself is timed in neither mode.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -verbose
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  repair_timing -hold -hold_margin $margin -verbose
  unset_case_analysis $enables
  set_case_analysis 0 [get_ports scan_en]
}

# Electrical repair, setup at the slow corner, hold at both, and electrical repair again for the
# loads the hold buffers added. repair_design passes over nets held by case analysis, so the
# test inputs are freed while it runs.
proc repair_all {setup_margin hold_margin parasitics} {
  foreach pass {1 2} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    {*}$parasitics
    if {$pass == 1} {
      repair_timing -setup -setup_margin $setup_margin -verbose
      repair_hold $hold_margin
    }
  }
}
