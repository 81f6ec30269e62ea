# Rows stop a halo short of every macro and hardened block, so the pins keep their access.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
