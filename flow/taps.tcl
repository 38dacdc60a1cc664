# Well taps and end caps
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 2_4_pins.odb]

# Taps every 25 um keep every cell well inside the kit's 30 um reach.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.0 \
    -halo_width_y 2.0

write_db [results 2_5_taps.odb]
