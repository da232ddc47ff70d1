# Well taps of mcs_top

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(PREVIOUS_DB)

# Cut the rows around the macros and tap every row
# The tap cell also ends each row, so a short row beside a macro still gets a tap at both of its ends.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAPCELL_DISTANCE) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage tapcell
