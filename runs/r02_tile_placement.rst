=========================================
r02 First full-size placement of the tile
=========================================

The tile went through synthesis, floorplan, scan swap, power grid, placement,
chain stitching and repair at full size (commit a2007da, four threads). The
outline is sized from the scan-swapped cell area at 52 %, which gives a core of
122.5 x 143.4 um and a die of 124.7 x 145.5 um. The figures are given in the
next table.

=============================  ======================
Figure                         Value
=============================  ======================
synthesized cells              49,905 (12,040 flops)
placed cells                   57,798
utilization                    52.3 %
setup WNS at SS, ideal clocks  +45.9 ps
flavours                       LVT 16.2 %, RVT 81.1 %, SLVT 2.7 %
scan                           4 chains of 3,010 flops
trial global route             0 overflow, 25 % of M5 and M6 tracks
placed netlist against RTL     proved equal, scan_en held at 0
run time                       45 s from RTL to placement
=============================  ======================

The closest paths run from the merge table's records into the issue queue's
age matrix (13 levels, +45.9 ps), inside the reply buffer's head register (20
levels), and between sort layers (26 levels, +47.2 ps). Sort-to-sort paths are
270 of the 400 worst endpoints, so the clock tree's skew will first cost slack
there.

The tile is about 125 x 146 um, not the 89 x 104 um of the first estimate, so
four tiles and three channels make the die about 532 um wide. Clock tree, hold,
the FF corner, routing and IR drop were not run. A rough grid analysis with an
activity of 0.5 on every net gave 52 mW a tile and a drop of 2.75 % on VDD and
4.08 % on VSS with straps at 10.8 um, against the tile's share of 0.8 %. The
strap pitch is therefore open until the power-virus activity is applied.

The flow's own checks were each run once on a bad input, and each stopped the
flow with exit 1: an SDC that names a port that does not exist (the floorplan
stage, STA-0366), an SDC without the output delay on ``busy`` (``check_setup``
in the place stage), a flop fixed onto a tap off the site grid
(``check_placement``, DPL-0033), a grid with the VDD M5 straps removed
(``check_power_grid``, PSM-0069), and a DEF with ``sm_req_addr[0]`` moved to the
south edge (``scripts/check_floorplan.py``, one miss on the SM pin side).
