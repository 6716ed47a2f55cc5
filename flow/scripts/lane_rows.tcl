# no rows, and so no rails, in the memories' keep-outs (as in the macro placement)
cut_rows -halo_width_x 10 -halo_width_y 20
