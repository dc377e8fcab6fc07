source flow/ltm_pipe/settings.tcl
read_db $build/2_floorplan.odb

# a tap every 25 um in a checkerboard keeps every cell well inside the kit's 30 um on both
# wells; each row end, also beside a memory, gets a tap as its end cap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_db $build/2_tapcell.odb
