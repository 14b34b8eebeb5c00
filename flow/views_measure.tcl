# cal_tracker view measurements

# Worst setup and hold slack in ps over the paths that the arguments select, or "none"
proc worst_slacks {args} {
    set figures {}
    foreach side {max min} {
        set slacks [lmap end [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args] { $end slack }]
        if {[llength $slacks]} {
            lappend figures [format %.3f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
        } else {
            lappend figures none
        }
    }
    return $figures
}

# Slack figures of the design, of each port group and of each pair of clocks, as {name setup hold}
proc slack_figures {} {
    set figures [list [list design [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
                                   [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]]]
    foreach {direction pattern} {from cap_* to corr_* from ring_in_* to ring_out_* from scan_in* to scan_out* from rst_*} {
        lappend figures [list $pattern {*}[worst_slacks -$direction [get_ports $pattern]]]
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    foreach from $clocks {
        foreach to $clocks {
            lappend figures [list $from>$to {*}[worst_slacks -from [get_clocks $from] -to [get_clocks $to]]]
        }
    }
    return $figures
}

# Times in ps at a top-level port, as {side edge value}: the arrival at an output, the required
# time at an input. Tags that no check reaches carry an infinite required time and are passed by.
proc port_times {name} {
    set pin [sta::find_pin $name]
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} { return {} }
    set kind [expr {[sta::pin_direction $pin] eq "output" ? "arrival" : "required"}]
    set times {}
    foreach side {max min} {
        foreach edge {rise fall} {
            set found {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {abs([$path required]) > 1e-3} continue
                lappend found [expr {[$path $kind] * 1e12}]
            }
            $paths finish
            if {![llength $found]} continue
            set worst [expr {($side eq "max") == ($kind eq "arrival") ? "max" : "min"}]
            lappend times [list $side $edge [tcl::mathfunc::$worst {*}$found]]
        }
    }
    return $times
}

# Checks that the paths from an input port end in on one side, as {role clock} pairs. The end of
# a delay bound is given the role "bound", and an end without a clock the clock "none".
proc port_checks {name side} {
    set checks {}
    foreach end [sta::find_timing_paths -from [get_ports $name] -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set role [expr {[$end is_check] ? [$end check_role] : "bound"}]
        lappend checks [list $role [expr {$clock eq "" ? "none" : [get_name $clock]}]]
    }
    return [lsort -unique $checks]
}

# Parasitics that the timer lacks, as a count of driver pins
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { error "no parasitic annotation count in: $text" }
    return $count
}

# Record one check of a readback section
proc check {ok text} {
    lappend ::views_checks [expr {$ok ? "pass" : "FAIL"}] $text
    puts "views: [expr {$ok ? "pass" : "FAIL"}] $text"
}

# Record what a readback section leaves out, and why
proc note {text} {
    lappend ::views_checks note $text
    puts "views: note $text"
}

# Write the section's title, its checks and their counts
proc write_section {file title} {
    set passed 0
    set failed 0
    set out [open $file w]
    puts $out $title
    foreach {verdict text} $::views_checks {
        puts $out "$verdict  $text"
        switch $verdict {
            pass { incr passed }
            FAIL { incr failed }
        }
    }
    puts $out "$passed passed, $failed failed"
    close $out
}
