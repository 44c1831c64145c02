# ==============================================================
# settings_g112.tcl  Tile settings of the 1.12 GHz grade
# ==============================================================

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

# The reply pins hold with no delay of their own, so the fast view asks
# for their budget and 24 ps. The top's hold check credits the clock path
# that the spine's reply registers share with the tile (10.3 ps at FF in
# run r30), which the budget does not count. With 20 ps two top builds
# kept 16.0 and 10.3 ps of margin flat, and with 28 ps the far tiles' reply
# setup margin fell to 1.6 ps. The spine registers that take the issue
# outputs, events and busy are repaired against those outputs' budgets and
# 12 ps, where the tile alone holds longer.
set hold_view_margins {
    reply*_data*    24
    reply*_tag*     24
    reply*_sector*  24
    issue*_valid    12
    issue*_line*    12
    issue*_sectors* 12
    issue*_write    12
    issue*_tag*     12
    event_*         12
    busy            12
}

# --------------------------------------------------------------
# Repair after global and detailed routing
# --------------------------------------------------------------

# Hold repair can find no move at an endpoint whose setup is short as
# well (a scan input of the reply buffer kept 0.5 ps under its margin with
# 22.9 ps of setup slack and missed by 2.3 ps at sign-off). Such endpoints
# take a delay cell where their setup slack allows it.
set hold_eco_cell        HB1xp67_ASAP7_75t_R
