set platform $::env(PLATFORM_DIR)
set build $::env(LTM_TOP_BUILD)
set pipe_views $::env(LTM_TOP_PIPE_VIEWS)
set func_sdc constraints/ltm_top_func.sdc
if {[info exists ::env(LTM_TOP_FUNC_SDC)]} {
  set func_sdc $::env(LTM_TOP_FUNC_SDC)
}
file mkdir $build/reports

# slow corner views
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
      SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $pipe_views/ltm_pipe_SS.lib

proc read_top_design {odb} {
  read_db $odb
  read_sdc $::func_sdc
  source $::platform/setRC.tcl
  # the platform leaves M8 and M9 without resistance; values from the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}
