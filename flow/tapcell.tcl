# Rows end a keep-out away from every macro; the kit needs no tap cells
# Rows left shorter than 30 um (the 40 um gaps between SRAMs) are dropped: the grid can't reach them and they are routing channels.
cut_rows -halo_width_x $::env(NBIC_MACRO_KEEPOUT) -halo_width_y $::env(NBIC_MACRO_KEEPOUT) -row_min_width 30
