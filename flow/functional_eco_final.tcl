# cal_tracker functional ECO, final views

source flow/corners.tcl
source flow/extract.tcl
read_db $::env(ECO_ROUTE_DB)
source flow/functional_eco_common.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set dir $::env(STAGE_DIR)

# Fill the rows and tie every new supply pin
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Extract, and report setup at the slow corner and hold at the fast one
extract_for_timing $dir/$::env(DESIGN_NAME).spef
read_sdc $::env(FUNC_SDC)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow > $dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
puts "eco: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_design_area

# Save the final design, its netlist with and without the physical cells, and the DEF
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[lsearch -glob {CORE_SPACER CORE_WELLTAP ENDCAP*} [$master getType]] >= 0} { lappend physical [$master getName] }
    }
}
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
write_verilog $dir/$::env(DESIGN_NAME).v
write_verilog -remove_cells $physical $dir/$::env(DESIGN_NAME)_logic.v
