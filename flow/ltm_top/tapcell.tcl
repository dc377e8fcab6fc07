set build $::env(LTM_TOP_BUILD)
read_db $build/2_1_floorplan.odb

# rows stop 2 um short of every macro, and each row segment gets end caps and taps
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 2 -halo_width_y 2

write_db $build/2_2_tapcell.odb
