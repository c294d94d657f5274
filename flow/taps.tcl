# Well taps and row ends

source flow/libraries.tcl
read_db $build/2_1_floorplan.odb

# Rows end 0.1 um short of the macros' sides, since a rail that meets a macro
# breaks the spacing to its M1 and M2 obstructions. The 14.58 um pin channels
# keep rows of over 14 um, and so their taps; narrower pieces are cut.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 0.1 -halo_width_y 0 -row_min_width 14

write_db $build/2_2_taps.odb
write_def $build/2_2_taps.def
