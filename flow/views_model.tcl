# cal_tracker timing model of one corner

source flow/views_measure.tcl
set corner $::env(VIEWS_CORNER)
foreach lib [concat [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# Record the flat times at every timed port but the clocks and resets, for the readback of the model
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set out [open $::env(VIEWS_PORTS) w]
set ports 0
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_name $port }]] {
    if {[string match rst_* $port]} continue
    set times [port_times $port]
    if {[llength $times]} { incr ports }
    foreach time $times { puts $out [format "%s %s %s %.3f" $port {*}$time] }
}
puts "views: flat times at $ports ports"

# Write the model, one corner to a session, so that the fast view keeps its own clock-to-output
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views: [file tail $::env(VIEWS_LIB)] written"

# Record the reset ports with the checks they end in. A Liberty arc cannot hold their delay bound,
# which ignores the clock latency, so the bound is taken off after the model is written and each port
# is timed against the clock of its first synchronizer stage, as the model's arcs are.
set resets [get_ports rst_*]
unset_path_exceptions -setup -from $resets
foreach port [lsort [lmap port $resets { get_name $port }]] {
    set times [port_times $port]
    set checked {}
    foreach side {max min} {
        set checks [port_checks $port $side]
        if {[lsearch -index 0 $checks bound] >= 0} { error "$port: delay bound still set after it was taken off" }
        foreach time [lsearch -all -inline -index 0 $times $side] {
            puts $out [list $port $side [lindex $time 1] [format %.3f [lindex $time 2]] $checks]
        }
        lappend checked {*}[lmap check $checks { join $check " to " }]
    }
    puts "views: $port flat checks [join [lsort -unique $checked] ", "]"
}
close $out
