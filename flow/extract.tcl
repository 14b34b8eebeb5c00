# cal_tracker extraction for the timer

# Extract the routed wires, write them as SPEF and read them back for every corner. The extraction on its own
# leaves the timer on the wires it had before (none after read_db), so timing in the same session read the
# clock trees 40 to 60% fast and hold 21 ps better than sign-off.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)
    write_spef $spef
    read_spef $spef
}
