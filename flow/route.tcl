# cal_tracker routing

source flow/corners.tcl
source flow/extract.tcl
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(REPAIR_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]
set dir $::env(STAGE_DIR)

# Route globally, and stop on overflow
global_route -congestion_report_file $dir/congestion.rpt -verbose

# Repair on the global routes. The constraints are read again on these wires, because the port budgets
# count from the clock arrivals that the SDC finds when it is read.
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
puts "route: global route setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing
set setup [sta::worst_slack_cmd max]
puts "route: repaired setup [sta::format_time $setup 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Stop before detailed routing when timing is far off
if {[sta::time_sta_ui $setup] < -$::env(ROUTE_SETUP_LIMIT)} {
    error "route: setup misses by more than $::env(ROUTE_SETUP_LIMIT) ps on the global routes"
}

# Route in detail
detailed_route -output_drc $dir/drc.rpt -verbose 1

# Repair on the extracted wires, with the constraints read again on them, hold at the fast corner above
# all, and route the changes
extract_for_timing $dir/routed.spef
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(ROUTED_REPAIR_HOOK)
puts "route: routed setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
check_antennas -report_file $dir/antenna.rpt
global_connect

# Save the routed design
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
