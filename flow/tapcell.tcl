# Tap cells

# Place a tap every 14 um in each row, so that no cell lies more than 15 um from one, and keep rows clear of
# the macros by their halo.
set halo $::env(MACRO_HALO)
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
