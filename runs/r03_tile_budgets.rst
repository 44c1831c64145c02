==================================
r03 Tile budgets on the spine edge
==================================

The tile's SDC gave the spine 400 ps on its inputs and 600 ps on its outputs,
while the specification gave 665 ps to both. Both sides were set to 665 ps and
the tile placed again (commit 251dc4c). The results of the three runs are given
in the next table.

=====  ===================================================  =========  ===========================================
Run    Budgets                                              WNS ps     Worst path
=====  ===================================================  =========  ===========================================
r03a   665 ps on every spine-edge port, scan_en too         -59.9      ``scan_en`` to the thread table
r03b   scan_en at 400 ps                                    -6.7       ``reply0_valid`` to a reply entry
r03c   spine inputs at 600 ps, outputs at 665 ps            +31.1      ``reply0_valid`` to the write pointer
=====  ===================================================  =========  ===========================================

``scan_en`` reaches all 12,040 flops through its buffer tree, which does not
fit in 250 ps. It is held at 0 in the functional mode and is timed at 10 ns in
the shift mode, so it keeps 400 ps. A reply is written straight into its buffer
entry, since the reply input register was taken out to shorten the reply hold,
and the write-pointer decode needs about 300 ps behind the pin. The tile
therefore keeps 315 ps on its spine-edge inputs and the spine 600 ps, which
still covers the reply bus across the die. The Specification, section 10.6,
states the split.
