# cal_tracker timing exceptions by crossing

# Check the inputs
foreach name {CHECK_DB TIMING_SDC EXCEPTIONS_CROSSINGS EXCEPTIONS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "exceptions: FAIL $name is not set"
        exit 1
    }
}
# EXCEPTIONS_CROSSINGS is a list of files, such as the crossings that both grades share and an ECO's own
foreach file [list $::env(CHECK_DB) $::env(TIMING_SDC) {*}$::env(EXCEPTIONS_CROSSINGS)] {
    if {![file readable $file]} {
        puts "exceptions: FAIL $file cannot be read"
        exit 1
    }
}
set sdc $::env(TIMING_SDC)
set mode [file rootname [file tail $sdc]]
set crossings $::env(EXCEPTIONS_CROSSINGS)

# Sign-off names the modes of every speed grade func and shift, so a grade's suffix is dropped
# when the crossing entries are matched
set signoff_mode [regsub {_[0-9]+ghz$} $mode {}]

source flow/libraries.tcl
read_db $::env(CHECK_DB)

# Faults by exception number, or under general
set faults {}
proc fault {key text} { dict lappend ::faults $key $text }

proc flatten {text} { string trim [regsub -all {\s+} [regsub -all {\\\n} $text " "] " "] }

# Instance name without the cell suffix that synthesis appends
proc register_name {name} { regsub {\$.*$} $name {} }

proc endpoint_register {pin} { register_name [regsub {/[^/]+$} $pin {}] }

# Collapse bit indices, but keep the stage number of a synchronizer
proc bus_name {name} { string map {stage< stage[} [regsub -all {\[\d+\]} [string map {stage[ stage<} $name] {[*]}] }

# Synchronizer wrappers name their flops stage[0] to stage[N-1], one bit a column.
proc first_stage {pin} { regexp {\.stage\[0\](\[\d+\])?$} [endpoint_register $pin] }

proc object_kind {object} {
    if {[regexp {_p_(\w+)$} $object -> kind]} { return $kind }
    return ""
}

# Split the constraints into commands
set commands {}
set pending ""
set number 0
set file [open $sdc]
foreach line [split [read $file] \n] {
    incr number
    if {$pending eq ""} {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        set first $number
    }
    append pending $line \n
    if {[info complete $pending]} {
        regexp {^\s*(\S+)} $pending -> word
        lappend commands [dict create line $first word $word text [flatten $pending] used 0]
        set pending ""
    }
}
close $file
if {$pending ne ""} { fault general "$sdc:$first: the command never ends" }

# Refuse any other command, since it could cut paths that this check does not trace.
set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}
set constant_commands {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set plain_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_input_delay set_output_delay set_input_transition set_driving_cell set_load
    set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_units current_design source set}
foreach command $commands {
    if {[dict get $command word] ni [concat $path_commands $constant_commands $plain_commands]} {
        fault general "$sdc:[dict get $command line]: [dict get $command word] is not read by this check"
    }
}

# Record each exception with its line. The caller's frame holds the command as the file gives it,
# before substitution, which finds the line.
proc intercept {word caller arguments} {
    set text [flatten $caller]
    set line ""
    set index 0
    foreach command $::commands {
        if {![dict get $command used] && [dict get $command word] eq $word && [dict get $command text] eq $text} {
            set line [dict get $command line]
            lset ::commands $index [dict replace $command used 1]
            break
        }
        incr index
    }
    if {$line eq ""} {
        set line ?
        fault general "$word runs from no line of $::sdc: $text"
    }
    set record [dict create word $word line $line text $text arguments $arguments]
    if {$word in $::constant_commands} {
        lappend ::constants $record
        return [uplevel 1 [list ::original::$word {*}$arguments]]
    }
    lappend ::held $record
    return ""
}

# Hold back the path exceptions until every path is traced, because the timer drops the paths of a
# false path. Constants and disabled arcs are applied as they are read.
set held {}
set constants {}
namespace eval ::original {}
foreach word [concat $path_commands $constant_commands] {
    if {[info commands ::$word] eq ""} continue
    rename ::$word ::original::$word
    proc ::$word {args} "::intercept $word \[dict get \[info frame -1\] cmd\] \$args"
}

puts "exceptions: reading $sdc as mode $mode"
if {[catch { read_sdc $sdc } message]} { fault general "$sdc: $message" }

foreach command $commands {
    if {[dict get $command word] in [concat $path_commands $constant_commands] && ![dict get $command used]} {
        fault general "$sdc:[dict get $command line]: [dict get $command word] was never run"
    }
}

# Sort registers and input ports by clock
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set clock_sources {}
set source_clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set clock_sources $name {}
    foreach instance [all_registers -clock $clock -cells] {
        dict set clock_sources $name "instance [get_full_name $instance]" $instance
        dict lappend source_clocks "instance [get_full_name $instance]" $name
    }
}
foreach port [all_inputs] {
    if {[llength [get_property $port clocks]]} continue
    foreach clock [get_property $port clock_domains] {
        dict set clock_sources [get_name $clock] "port [get_full_name $port]" $port
        dict lappend source_clocks "port [get_full_name $port]" [get_name $clock]
    }
}

# Read the crossing entries of this mode
set entries {}
foreach crossings_file $crossings {
    set inside 0
    set number 0
    set file [open $crossings_file]
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[string index $line 0] eq "\["} {
            set inside [expr {$line eq {[[crossing]]}}]
            if {$inside} { lappend entries [dict create scheme "" from {} modes {} line "$crossings_file:$number"] }
            continue
        }
        if {!$inside} continue
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            fault general "$crossings_file:$number: line not read: $line"
            continue
        }
        if {[regexp {^"([^"]*)"$} $value -> text]} {
            set value $text
        } elseif {[regexp {^\[(.*)\]$} $value -> inner] && [string trim [regsub -all {"[^"]*"|,} $inner {}]] eq ""} {
            set value [lmap {quoted text} [regexp -all -inline {"([^"]*)"} $inner] { set text }]
        } else {
            fault general "$crossings_file:$number: value not read: $line"
            continue
        }
        switch -- $key {
            scheme - from - modes { lset entries end [dict replace [lindex $entries end] $key $value] }
            reason {}
            default { fault general "$crossings_file:$number: key $key not read" }
        }
    }
    close $file
}

# Find the sources of each entry by name
set register_names {}
foreach instance [all_registers -cells] { dict set register_names "instance [get_full_name $instance]" [register_name [get_full_name $instance]] }
set listed {}
set mode_entries {}
foreach entry $entries {
    if {[llength [dict get $entry modes]] && $signoff_mode ni [dict get $entry modes]} continue
    set label "[dict get $entry scheme]/[lindex [dict get $entry from] 0]"
    set keys {}
    foreach pattern [dict get $entry from] {
        set port [get_ports -quiet $pattern]
        if {[llength $port]} {
            lappend keys "port [get_full_name $port]"
            continue
        }
        set expression [regsub -all {[\[\].\\$^(){}|+?*]} $pattern {\\&}]
        set expression [string map {{\[\*\]} {\[\d+\]} {\*} {.*}} $expression]
        set expression "^${expression}(\\\[\\d+\\\])*\$"
        set found 0
        dict for {key name} $register_names {
            if {[regexp $expression $name]} {
                lappend keys $key
                incr found
            }
        }
        if {!$found} { fault general "[dict get $entry line]: $pattern matches no register or port" }
    }
    foreach key $keys { dict set listed $key $label }
    lappend mode_entries [dict create label $label scheme [dict get $entry scheme] keys $keys]
}
puts "exceptions: [llength $mode_entries] crossing entries of mode $mode, [dict size $listed] sources"

# One worst path to each endpoint: {start launch end capture start_is_port end_pin}
proc find_paths {side arguments} {
    set found {}
    foreach path_end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend clocks [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
        }
        lassign $clocks launch capture
        lappend found [list [get_full_name $start] $launch [get_full_name $end] $capture [get_property $start is_port] $end]
    }
    return $found
}

# Resolve an object list into clock names and other objects
proc resolve {objects} {
    set clocks {}
    set others {}
    foreach object $objects {
        switch [object_kind $object] {
            Clock { lappend clocks [get_name $object] }
            Port - Pin - Instance - Net { lappend others $object }
            default {
                set clock [get_clocks -quiet $object]
                if {[llength $clock]} {
                    lappend clocks {*}[lmap one $clock { get_name $one }]
                    continue
                }
                set found [concat [get_ports -quiet $object] [get_pins -quiet $object] [get_cells -quiet $object]]
                if {![llength $found]} { error "$object matches nothing" }
                lappend others {*}$found
            }
        }
    }
    list $clocks $others
}

proc object_key {object} {
    switch [object_kind $object] {
        Port { return "port [get_full_name $object]" }
        Instance { return "instance [get_full_name $object]" }
        Pin {
            if {[get_property $object is_port]} { return "port [get_full_name $object]" }
            return "instance [get_full_name [get_property $object instance]]"
        }
    }
    return "other [get_full_name $object]"
}

set value_options {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment -name -group}
set flag_options {-setup -hold -rise -fall -start -end -ignore_clock_latency -datapath_only -reset_path -probe
    -asynchronous -logically_exclusive -physically_exclusive -allow_paths}

# Trace each path exception
puts "exceptions: tracing [llength $held] path exceptions"
set results {}
set index 0
foreach record $held {
    incr index
    set word [dict get $record word]
    set arguments [dict get $record arguments]

    # Read the options
    set options {}
    set throughs {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set option [lindex $arguments $at]
        if {$option in $value_options} {
            set value [lindex $arguments [incr at]]
            if {[string match *through $option]} {
                lappend throughs $option $value
            } elseif {$option eq "-group"} {
                lappend groups $value
            } else {
                dict set options $option $value
            }
        } elseif {$option in $flag_options} {
            dict set options $option 1
        } elseif {[string index $option 0] eq "-" && ![string is double -strict $option]} {
            fault $index "option $option not read"
        }
    }

    # Choose the checks
    switch $word {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        default {
            set sides {}
            if {[dict exists $options -setup]} { lappend sides max }
            if {[dict exists $options -hold]} { lappend sides min }
            if {![llength $sides]} { set sides {max min} }
        }
    }

    # Build one query for each launching clock, and one for the named start objects
    set queries {}
    set from_flag -from
    set from_objects {}
    if {[catch {
        if {$word eq "set_clock_groups"} {
            if {[llength $groups] == 1} {
                set alone [lindex [resolve [lindex $groups 0]] 0]
                lappend groups [lmap name $clock_names { if {$name in $alone} continue; set name }]
            }
            foreach from_group $groups {
                foreach to_group $groups {
                    if {$from_group eq $to_group} continue
                    set to_clocks [get_clocks [lindex [resolve $to_group] 0]]
                    foreach name [lindex [resolve $from_group] 0] { lappend queries [list -from [get_clocks $name] -to $to_clocks] }
                }
            }
        } else {
            set to_arguments {}
            foreach option {-to -rise_to -fall_to} {
                if {[dict exists $options $option]} { lappend to_arguments $option [dict get $options $option] }
            }
            set from_clocks $clock_names
            foreach option {-from -rise_from -fall_from} {
                if {![dict exists $options $option]} continue
                set from_flag $option
                lassign [resolve [dict get $options $option]] from_clocks from_objects
            }
            foreach name $from_clocks { lappend queries [concat [list $from_flag [get_clocks $name]] $to_arguments] }
            if {[llength $from_objects]} { lappend queries [concat [list $from_flag $from_objects] $to_arguments] }
        }
    } message]} {
        fault $index "objects not read: $message"
    }

    # Find the endpoints of each crossing
    set groups_found {}
    foreach side $sides {
        foreach query $queries {
            foreach path [find_paths $side [concat $query $throughs]] {
                lassign $path start launch end capture
                dict set groups_found [list $side $launch $capture] $end $path
            }
        }
    }

    # Account for every source of each crossing
    set crossing_ends {}
    set crossing_entries {}
    set endpoints {}
    dict for {group paths} $groups_found {
        lassign $group side launch capture
        set end_pins [lmap path [dict values $paths] { lindex $path 5 }]
        foreach end [dict keys $paths] {
            dict set endpoints $end 1
            dict set crossing_ends "$launch $capture" $end 1
        }

        if {[llength $from_objects]} {
            set candidates {}
            foreach object $from_objects {
                set key [object_key $object]
                if {![dict exists $source_clocks $key] || $launch in [dict get $source_clocks $key]} { dict set candidates $key $object }
            }
        } else {
            set candidates [dict get $clock_sources $launch]
        }

        # Trace the listed sources, of which only ports may launch and capture on one clock
        foreach entry $mode_entries {
            set sources {}
            foreach key [dict get $entry keys] {
                if {![dict exists $candidates $key]} continue
                if {$launch eq $capture && ![string match {port *} $key]} continue
                lappend sources [dict get $candidates $key]
                dict unset candidates $key
            }
            if {![llength $sources]} continue
            foreach path [find_paths $side [concat [list $from_flag $sources] $throughs [list -to $end_pins]]] {
                lassign $path start launch_clock end
                dict set crossing_entries "$launch $capture" [dict get $entry label] $end 1
                if {[dict get $entry scheme] in {synchroniser reset} && ![first_stage $end]} {
                    fault $index "$start reaches $end, which is no synchronizer first stage"
                }
            }
        }

        # Fail every path from the other sources
        if {![dict size $candidates]} continue
        foreach path [find_paths $side [concat [list $from_flag [dict values $candidates]] $throughs [list -to $end_pins]]] {
            lassign $path start launch_clock end
            if {$launch eq $capture} {
                dict set crossing_entries "$launch $capture" "inside one clock" $end 1
                fault $index "$start to $end launches and captures on $launch"
            } else {
                dict set crossing_entries "$launch $capture" "no crossing entry" $end 1
                fault $index "$start to $end crosses from $launch to $capture, and $start is in no crossing entry"
            }
        }
    }

    dict set record sides $sides
    dict set record crossing_ends $crossing_ends
    dict set record crossing_entries $crossing_entries
    dict set record endpoints [dict size $endpoints]
    lappend results $record

    set summary [lmap {pair ends} $crossing_ends { format "%s to %s %d" {*}$pair [dict size $ends] }]
    set count [expr {[dict exists $faults $index] ? [llength [dict get $faults $index]] : 0}]
    puts [format "exceptions: %s %s:%s %s %s, %d endpoints%s" [expr {$count ? "FAIL" : "PASS"}] [file tail $sdc] \
        [dict get $record line] $word [join $summary ", "] [dict size $endpoints] [expr {$count ? ", $count faults" : ""}]]
}

foreach record $constants {
    puts "exceptions: CONSTANT [file tail $sdc]:[dict get $record line] [dict get $record text]"
}

# Count the paths between every two clocks
set pairs {}
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch eq $capture} continue
        set count [llength [find_paths max [list -from [get_clocks $launch] -to [get_clocks $capture]]]]
        set lines {}
        foreach record $results {
            if {[dict exists $record crossing_ends "$launch $capture"]} { lappend lines [dict get $record line] }
        }
        lappend pairs [list $launch $capture $count $lines]
        set covered [expr {[llength $lines] ? "lines [join $lines {, }]" : "no exception"}]
        puts "exceptions: $launch to $capture, $count endpoints, $covered"
    }
}

# Apply the held exceptions, as the flow would have
foreach record $held {
    if {[catch { ::original::[dict get $record word] {*}[dict get $record arguments] } message]} {
        fault general "$sdc:[dict get $record line]: [dict get $record word] refused: $message"
    }
}

# Write the report
set report [open $::env(EXCEPTIONS_REPORT) w]
puts $report "Timing exceptions of mode $mode"
puts $report "[string repeat = [string length "Timing exceptions of mode $mode"]]"
puts $report ""
puts $report "Constraints $sdc, database $::env(CHECK_DB), crossing entries [join $crossings ", "]."
puts $report ""
puts $report [format "%-12s %-12s %9s  %s" Launch Capture Endpoints "Exceptions (lines)"]
foreach pair $pairs {
    lassign $pair launch capture count lines
    puts $report [format "%-12s %-12s %9d  %s" $launch $capture $count [expr {[llength $lines] ? [join $lines {, }] : "none"}]]
}
puts $report ""
set index 0
foreach record $results {
    incr index
    puts $report "[file tail $sdc]:[dict get $record line]  [dict get $record text]"
    set checks [lmap side [dict get $record sides] { dict get {max setup min hold} $side }]
    puts $report "  Covers the [join $checks " and "] checks of [dict get $record endpoints] endpoints."
    dict for {pair ends} [dict get $record crossing_ends] {
        lassign $pair launch capture
        puts $report [format "  %-46s %5d" "$launch to $capture" [dict size $ends]]
        if {![dict exists $record crossing_entries $pair]} continue
        dict for {label reached} [dict get $record crossing_entries $pair] {
            puts $report [format "    %-44s %5d" $label [dict size $reached]]
            set buses {}
            foreach end [dict keys $reached] { dict incr buses [bus_name [endpoint_register $end]] }
            foreach bus [lsort [dict keys $buses]] { puts $report [format "      %-42s %5d" $bus [dict get $buses $bus]] }
        }
    }
    if {[dict exists $faults $index]} {
        set listed_faults [dict get $faults $index]
        foreach text [lrange $listed_faults 0 19] { puts $report "  FAIL $text" }
        if {[llength $listed_faults] > 20} { puts $report "  FAIL and [expr {[llength $listed_faults] - 20}] more" }
    } else {
        puts $report "  PASS"
    }
    puts $report ""
}
foreach record $constants {
    puts $report "[file tail $sdc]:[dict get $record line]  [dict get $record text]"
    puts $report "  Constant, not traced."
    puts $report ""
}
if {[dict exists $faults general]} {
    foreach text [dict get $faults general] { puts $report "FAIL $text" }
    puts $report ""
}

# Count the results
set failed [expr {[dict exists $faults general] ? [llength [dict get $faults general]] : 0}]
set passed 0
for {set index 1} {$index <= [llength $results]} {incr index} {
    if {[dict exists $faults $index]} { incr failed } else { incr passed }
}
set total 0
foreach record $results { incr total [dict get $record endpoints] }
set closing "$mode: [llength $results] path exceptions covering $total endpoints, [llength $constants] constants, $passed passed, $failed failed"
puts $report $closing
close $report

if {[dict exists $faults general]} {
    foreach text [dict get $faults general] { puts "exceptions: FAIL $text" }
}
puts "exceptions: $closing"
puts "exceptions: report in $::env(EXCEPTIONS_REPORT)"
if {$failed} { exit 1 }
