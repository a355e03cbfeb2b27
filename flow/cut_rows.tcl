# Rows around the macros
# IHP has no tap or endcap cells, so cutting the rows is the whole step. The 20 um cut is the
# macro halo, which keeps cells out of the strip next to every macro edge that faces logic.
cut_rows -halo_width_x 20 -halo_width_y 20
