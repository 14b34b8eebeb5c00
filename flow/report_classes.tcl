# cal_tracker setup ends by class on a routed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
source flow/path_classes.tcl
report_path_classes $::env(CLASS_REPORT) $::env(CLASS_SLACK_LIMIT)
puts "classes: [file rootname [file tail $::env(CLASS_SDC)]] slow setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
