# ==============================================================
# corners.tcl  Cell and tile views at the slow and fast corners
# ==============================================================

source [file join [file dirname [info script]] .. common corners.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
foreach lib $env(FLOW_MACRO_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $env(FLOW_MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
