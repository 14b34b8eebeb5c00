# cal_tracker timing model of one corner

source flow/views_measure.tcl
set corner $::env(VIEWS_CORNER)
foreach lib [concat [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# Record the flat times at every timed port but the clocks, for the readback of the model
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open $::env(VIEWS_PORTS) w]
set ports 0
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_name $port }]] {
    set times [port_times $port]
    if {[llength $times]} { incr ports }
    foreach time $times { puts $out [format "%s %s %s %.3f" $port {*}$time] }
}
close $out
puts "views: flat times at $ports ports"

# Write the model, one corner to a session, so that the fast view keeps its own clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views: [file tail $::env(VIEWS_LIB)] written"
