# cal_tracker setup endpoints by class

# Classes by the endpoint's register, first match wins; a path into or out of an SRAM is an SRAM path
set ::path_classes {
    {FMA first stage}  {*g_fma*.fma.*_r1*}
    {operand select}   {*operand_stage*}
    {interpolator}     {*u_farrow_*}
    {sine/cosine}      {*sincos*}
}

proc path_class {start end} {
    foreach pin [list $start $end] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_property $inst is_macro]} { return "SRAM paths" }
    }
    set name [get_full_name [$end instance]]
    foreach {class pattern} $::path_classes {
        if {[string match $pattern $name]} { return $class }
    }
    return "others"
}

# Write the setup endpoints under a slack of $limit ps by class: count, failing count, worst slack, and
# the cells and SLVT cells on the worst path
proc report_path_classes {file limit} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack]
    set found {}
    set count {}
    set failing {}
    foreach end $ends {
        set path [$end path]
        # Keep the data path, from the launching register's clock pin on
        set start [get_property $end startpoint]
        set pins [lreverse [$path pins]]
        set first [lsearch -exact $pins $start]
        if {$first >= 0} { set pins [lrange $pins $first end] }
        set class [path_class [lindex $pins 0] [lindex $pins end]]
        set slack [sta::time_sta_ui [$end slack]]
        dict incr count $class
        if {$slack < 0} { dict incr failing $class }
        if {![dict exists $found $class]} {
            set cells {}
            foreach pin $pins {
                set inst [$pin instance]
                if {$inst ne "NULL"} { dict set cells [get_full_name $inst] [get_property $inst ref_name] }
            }
            set slvt [llength [lsearch -all [dict values $cells] *_SL]]
            dict set found $class [list $slack [dict size $cells] $slvt [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
        }
    }
    set channel [open $file w]
    puts $channel [format "%-16s %9s %8s %10s %6s %5s  %s" class "ends<$limit" failing "worst ps" cells SLVT "worst path"]
    foreach class [concat [dict keys $::path_classes] {{SRAM paths} others}] {
        if {[lsearch -exact [dict keys $::path_classes] $class] < 0 && $class ni {{SRAM paths} others}} continue
        if {![dict exists $found $class]} {
            puts $channel [format "%-16s %9d %8d %10s %6s %5s" $class 0 0 - - -]
            continue
        }
        lassign [dict get $found $class] slack cells slvt from to
        set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        puts $channel [format "%-16s %9d %8d %10.1f %6d %5d  %s -> %s" $class [dict get $count $class] $fails $slack $cells $slvt $from $to]
    }
    close $channel
}
