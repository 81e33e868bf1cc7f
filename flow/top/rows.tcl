# Rows around the macros
# The kit has no tap or end cells. The rows stop 5 um beside and 10 um above and below every macro, which
# leaves room to reach the staging SRAMs' south pins and the PEs' north pins.
cut_rows -halo_width_x 5.0 -halo_width_y 10.0
