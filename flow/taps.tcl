source [file dirname [info script]]/common.tcl
load_stage

# Taps every 25 um keep every cell within the kit's 30 um of a well tie.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage
