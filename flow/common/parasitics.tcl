# ==============================================================
# parasitics.tcl  Wire estimates for placement and repair
# ==============================================================

# Layer and signal values from the platform's correlation
source $platform_dir/setRC.tcl

# The platform's clock wire (51 ohm/um) is the thin lower metal. The tree
# is routed on M5 and above (19 ohm/um), so estimates take M5.
set_wire_rc -clock -layer M5

# Estimates foretell extraction where the router can read its rules
if {[info exists env(FLOW_HOOKS)]} {
    source [file join $env(FLOW_HOOKS) parasitics.tcl]
}
