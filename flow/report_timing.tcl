# cal_tracker timing report of one mode

source flow/libraries.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Report the worst paths of each clock and the totals
set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "timing: [file rootname [file tail $::env(TIMING_SDC)]] setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
