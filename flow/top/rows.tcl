# Rows around the macros
# The kit has no tap or end cells. The rows stop MACRO_PLACE_HALO (5 um beside and 10 um above and below)
# from every macro, which leaves room to reach the staging SRAMs' south pins and the PEs' north pins. The
# floorplan check reads the same halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
