# ==============================================================
# libraries.tcl  Physical and slow-corner timing views
# ==============================================================

source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
