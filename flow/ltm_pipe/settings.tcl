# platform files and options as ORFS resolves them for this design
source $::env(LTM_PIPE_VARS)
source $::env(PLATFORM_TCL)
set build $::env(LTM_PIPE_BUILD)
set_thread_count $::env(NUM_CORES)

# floorplan targets, also held by scripts/check_floorplan.py; repair, hold buffers and the
# clock tree are taken to add a fifth to the synthesized cell area
set target_utilization 0.54
set cell_growth 1.2
set target_aspect 1.6
set core_margin 1.08
set macro_channel 20.0
set macro_halo 2.0
set pin_layer M5
set max_layer M6
set place_density 0.60

# one corner a session, so that each gets its own derates
proc load_timing {corner {mode func}} {
  foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_sdc constraints/ltm_pipe_$mode.sdc
  set_dont_use $::env(DONT_USE_CELLS)

  source $::env(SET_RC_TCL)
  source flow/common/clock_layers.tcl
  clock_trunk_layers [list M2 $::max_layer] {M5 M6}
}

# the scan twin of a plain flop, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}
