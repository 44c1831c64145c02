# ==============================================================
# corners.tcl  Physical views and slow and fast corners
# ==============================================================

source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# Setup is repaired at the slow corner and hold at the fast one, in one
# session, so both must be loaded before the first library
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
