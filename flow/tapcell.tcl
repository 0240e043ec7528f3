# Rows and taps

# Clear the SRAM pin edges of rows
set halo 10
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Place taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
