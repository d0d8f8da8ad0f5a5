source flow/settings.tcl
set_thread_count $threads
read_db $build/floorplan.odb

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/tapcell.odb
