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

# At SS the tiles pull the flat mean about 27 ps later than the spine's,
# and the hold allowance slows the same inputs, so they are repaired
# against 30 ps more of setup as well
set port_setup_allowance 30

# The core reset synchronizer's scan bypass gates test_mode, which the
# functional SDC holds at 0, so the repair saw no slew on the bypass net
# and left 9 pins of it at up to 368 ps at SS against the 320 ps limit
set design_repair_free_ports {test_mode}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# The grade stands in release 2.1's place, so its spine pins are 2.1's
set spine_pins_from      build/wmc_top_eco/7_final.def
