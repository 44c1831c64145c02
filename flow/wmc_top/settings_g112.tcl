# ==============================================================
# settings_g112.tcl  Top settings of the 1.12 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# No tile's mean may come after the spine's at FF, since each ps there is
# taken off the reply pins' hold margin
set tile_max_fast_offset  0

# --------------------------------------------------------------
# Repair after the tree and after global routing
# --------------------------------------------------------------

# The tiles' means come 10 to 15 ps ahead of the spine's at FF, so flat
# the cache inputs read about 21 ps worse than in the top's own timing
set port_hold_allowance  24
