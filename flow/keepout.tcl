# rows keep 10 um clear of every memory
cut_rows -halo_width_x 10 -halo_width_y 10
