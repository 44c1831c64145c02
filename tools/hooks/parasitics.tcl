# ==============================================================
# parasitics.tcl  Estimates from laypnr's extraction rules
# ==============================================================

# With only the platform's layer values, laypnr's estimates read the top's
# clock tree 58 to 88 ps later than extraction does, and unevenly: the
# reply registers latest, the tile clock pins 20 ps less. With the rules
# loaded after them, placement and global-route estimates came within
# 6 ps of extraction at every register (SS and FF).
set_extraction_rules_file $platform_dir/rcx_patterns.rules
