# ==============================================================
# route.tcl  Timing repair of laypnr on extracted wires
# ==============================================================

# Hold repair keeps no slack in hand beyond the margin, which is set for
# what is left between the flow's extraction and sign-off
repair_routed_timing -hold_margin $hold_margin -skip_design -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
