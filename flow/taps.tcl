# Well taps and row ends

source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# Rows stay flush with the macros on every side, so the 14.58 um pin channels
# keep their taps. Row pieces narrower than 14 um would get none and are cut.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 0 -halo_width_y 0 -row_min_width 14

write_db $build/2_2_taps.odb
write_def $build/2_2_taps.def
