# Repair after detailed routing

repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)] \
    -route_args [list -output_drc $::env(STAGE_DIR)/drc.rpt]
