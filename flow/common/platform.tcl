# ==============================================================
# platform.tcl  ASAP7 libraries, cells and sites
# ==============================================================

set platform_dir /opt/orfs/flow/platforms/asap7

# --------------------------------------------------------------
# Physical views
# --------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# --------------------------------------------------------------
# Stream views
# --------------------------------------------------------------

set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

# LVT first, because it sets the units and is the base flavour
set vt_flavours {LVT RVT SLVT}
proc platform_libs {corner} {
    set libs {}
    foreach vt $::vt_flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}
set slow_libs [platform_libs SS]
set fast_libs [platform_libs FF]

# --------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------

# Weak fractional drives are barred, and so is every flop but DFFHQN,
# because scan insertion swaps DFFHQN for SDFH after the floorplan
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*
    SDF*
}

# Layout repair may resize scan flops, never bring back plain ones. The
# clock tree may size the gates, but not to the DC gates, whose enable
# setup is 30 ps longer and breaks the reply write decode behind reply0_valid.
set layout_dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF* DHLx* DLLx*
    ICGx*DC_ASAP7*
}

# Hold repair may take the kit's delay cells, which are fractional drives
# too. At FF an HB4xp67 adds about 37 ps, where a BUFx4 of the same area
# adds 22, so one cell stands in place of two on a long hold pad.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
