# Rows around the SRAMs
# The kit has no tap or end cells, so the rows are only cut back from each macro by its keep-out
# (MACRO_PLACE_HALO). The 20 um on the pin side leaves the router room to reach the SRAM pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
