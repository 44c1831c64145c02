# ==============================================================
# layout_picture.tcl  PNG of a placed or routed level
# ==============================================================

source [file join [file dirname [info script]] .. flow common platform.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets and tracks hidden, so cells, blocks, pins and keep-outs show
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref {Tracks/Non Pref}} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
