# ==============================================================
# groute.tcl  Global routing of the placed top
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common libraries.tcl]
source [file join [file dirname [info script]] .. common constraints.tcl]

foreach lef $env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
if {[info exists env(FLOW_MACRO_LIBS)]} {
    foreach lib $env(FLOW_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_db $env(FLOW_INPUT).odb
read_constraints $env(FLOW_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $env(FLOW_REPORTS)
file mkdir $reports

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# Overflow is kept rather than stopping the stage, so that the congestion
# report shows where it lies
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt \
    -guide_file $env(FLOW_OUTPUT).guide -verbose

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_wire_length -net * -summary

write_db $env(FLOW_OUTPUT).odb
