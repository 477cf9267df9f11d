set input_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/common.tcl
check_macros

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $::env(OUTPUT_DB)
