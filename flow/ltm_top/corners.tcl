# Slow and fast corners in one session, for repair after the tree. The stage sources this in place of
# setup.tcl, which reads the slow views alone. OpenSTA has no derate for each corner, so the slow corner's
# serve both: fast-corner hold then takes the capture clock 10% late instead of 8%, a little harder than
# sign-off.
set platform $::env(PLATFORM_DIR)
set build $::env(LTM_TOP_BUILD)
set pipe_views $::env(LTM_TOP_PIPE_VIEWS)
set func_sdc constraints/ltm_top_func.sdc
if {[info exists ::env(LTM_TOP_FUNC_SDC)]} {
  set func_sdc $::env(LTM_TOP_FUNC_SDC)
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
file mkdir $build/reports

# the kit's views of one corner, the memory's only view, and the partition's view of that corner
proc corner_libraries {tag} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  lappend files $::platform/lib/NLDM/fakeram_256x128.lib $::pipe_views/ltm_pipe_$tag.lib
  return $files
}

proc load_slow_fast {odb} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [corner_libraries $tag] {
      read_liberty -corner $corner $lib
    }
  }
  set ::ltm_corner_role slow
  read_db $odb
  set_dont_use $::dont_use
  trunk_layers
}

# The trunk on M6 and M7, estimated as M7, whose resistance is the higher. The platform leaves M8 and M9
# without resistance; their values come from the extraction rules.
proc trunk_layers {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  source flow/common/clock_layers.tcl
  clock_trunk_layers {M2 M7} {M6 M7}
  set_wire_rc -clock -layer M7
}

# The router closes the top routing layer over a macro that blocks the layer below it, so M8 is in the
# range and closed, which keeps M7 open over the partitions for the pixel crossings. The partitions own M2
# to M6 over their area.
proc route_layers {} {
  set_routing_layers -signal M2-M8 -clock M6-M7
  # M7 at its whole capacity: with the flow's 0.25 the pixel crossings' guides ran a median 25.6 um over their
  # half-perimeter, 68 of them over 80 um, and with none 12.6 um and one (run top-grt-m7-1)
  set_global_routing_layer_adjustment M2-M6 0.25
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
  # The partition's blockage starts 1.08 um inside its outline. Closed only over the outline, the strips left
  # open at the die's edges drew 75 pixel crossings down them on M2 to M4 (up to 261 um, run top-route-2),
  # so each box reaches 1.2 um further east and west, within the die.
  set die [[ord::get_db_block] getDieArea]
  set edge [ord::microns_to_dbu 1.2]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ltm_pipe"} continue
    set bbox [$inst getBBox]
    set box [lmap dbu [list [expr {max([$die xMin], [$bbox xMin] - $edge)}] [$bbox yMin] \
      [expr {min([$die xMax], [$bbox xMax] + $edge)}] [$bbox yMax]] { ord::dbu_to_microns $dbu }]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
}

# After the tree the SDC takes the port budgets from the registers' mean clock arrival, so the
# parasitics come first; its output loads need them read again.
proc read_built_constraints {parasitics {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::func_sdc
  }
  set ::clock_tree_built 1
  {*}$parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  {*}$parasitics
}

# Hold in function mode, then on the shift paths into SI. For the second pass the scan flops' SE is held
# at 1 and scan_en left free, so that the clock gates, whose SE is then free too, pass the clock as they do
# in shift; scan_en itself is timed in neither mode.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -verbose
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  repair_timing -hold -hold_margin $margin -verbose
  unset_case_analysis $enables
  set_case_analysis 0 [get_ports scan_en]
}

# Electrical repair, setup at the slow corner, hold at both, and electrical repair again for the loads the
# hold buffers added. repair_design passes over nets held by case analysis, so the test inputs are freed
# while it runs.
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
