source flow/ltm_pipe/settings.tcl
read_db $build/2_tapcell.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins.
# At an M5 pitch of 5.4 um the first whole sign-off read 0.61% of static drop under the clock
# tree's largest buffers, in the M2 rails between straps; 4.32 um (eight rows) shortens each rail
# span by a fifth.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' supply pins are M4 bars across their width, met by the M5 straps above
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
write_db $build/2_pdn.odb
