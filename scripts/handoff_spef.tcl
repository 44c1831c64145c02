# ==============================================================
# handoff_spef.tcl  Extracted parasitics of one hand-off level
# ==============================================================

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source scripts/timing_report.tcl

proc require {path} {
    return [require_input $path "HANDOFF SPEF FAIL"]
}

set level  $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set layout $::env(HANDOFF_LAYOUT)
set def    [require $layout/7_final.def]
set spef   $folder/$level/${level}_ss.spef

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "wmc_top"} {
    read_lef [require $folder/wmc_tile/wmc_tile.lef]
}
foreach lib [platform_libs SS] {
    read_liberty $lib
}
read_def $def

# Via resistances
# The technology LEF gives none, and the extraction takes the cut layers'
# values from the database, so the platform's are set first
source $platform_dir/setRC.tcl

# One rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
require $spef

puts "handoff spef $level: written to $spef"
exit 0
