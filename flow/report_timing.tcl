# cal_tracker timing report of one mode at one corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(TIMING_DB)

source $::env(SET_RC_TCL)

# Estimate the wires from the placement, or extract them from the routed layout, ahead of the
# constraints, whose port budgets count from the clock arrivals found when they are read
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
    source flow/extract.tcl
    extract_for_timing [file rootname $::env(TIMING_REPORT)].spef
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -$parasitics
}

# Time against the built tree once there is one
if {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(TIMING_SDC)

# Report the worst paths of each clock and the totals
set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "timing: [file rootname [file tail $::env(TIMING_SDC)]] $corner setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
 total [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
