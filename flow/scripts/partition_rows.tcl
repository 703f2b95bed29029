# Rows stop at the macro halos, and pieces under 5 um beside the bank ends
# are dropped.
cut_rows -halo_width_x 5 -halo_width_y 10 -row_min_width 5
