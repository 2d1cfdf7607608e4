# Well taps and end caps

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

# The rows are cut one halo from each SRAM, so no cell lies against its pins.
set halo [setting MACRO_HALO]
tapcell \
  -distance [setting TAP_DISTANCE] \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

save_stage
