# cal_tracker timing model read back against flat timing

source flow/views_measure.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
set ::views_checks {}

# Allow 1 ps between the model and flat timing, for the interpolation of the model's tables
set tolerance 1.0

# Wrap the model in a top with the same ports
read_liberty $::env(VIEWS_LIB)
set bits {}
set directions {}
foreach pin [get_lib_pins */$design/*] {
    set name [get_name $pin]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { set bit "" }
    dict lappend bits $name $bit
    dict set directions $name [get_property $pin direction]
}
set ports {}
set connections {}
dict for {name indices} $bits {
    set range ""
    if {[lindex $indices 0] ne ""} { set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " }
    lappend ports "  [dict get $directions $name] $range$name"
    lappend connections "    .$name\($name\)"
}
set top $work/model_top_$corner.v
set out [open $top w]
puts $out "module views_top (\n[join $ports ",\n"]\n);\n  $design model (\n[join $connections ",\n"]\n  );\nendmodule"
close $out
read_verilog $top
link_design views_top
puts "views: model of [dict size $bits] ports wrapped in $top"

# Constrain the top from the model's constraints. The global derate and the propagated clocks stay,
# because the model's clock-to-output arcs leave the derate to the top, and an ideal clock would take
# the block's insertion delay off the arcs. Derates of single cells and the exceptions stay out,
# since the arcs hold them already, and the reference pins inside the block go.
set kept {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_load
          set_input_delay set_output_delay}
set references 0
set hold_dropped {}
set bounds {}
set in [open $::env(VIEWS_MODEL_SDC)]
set command ""
foreach line [split [read $in] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]

    # Note the ports whose hold is dropped or whose delay is bounded from the port alone
    set from_ports [lmap {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] { set port }]
    if {![regexp -- {-to |-through } $command]} {
        if {$name eq "set_false_path" && ![string match "* -setup*" $command]} { lappend hold_dropped {*}$from_ports }
        if {$name eq "set_max_delay" && [regexp {([\d.]+)\s*$} $command -> bound]} {
            foreach port $from_ports { dict set bounds $port $bound }
        }
    }

    if {$name in $kept || ($name eq "set_timing_derate" && ![string match {*\[get_*} $command])} {
        incr references [regsub -all {\s-reference_pin \[get_pins (?:\{[^\}]*\}|\S+)\]} $command {} command]
        eval $command
    }
    set command ""
}
close $in
puts "views: constraints read, $references reference pins taken off"

# Read the flat times of each port, and the checks that each reset port ends in
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set flat {}
set reset_checks {}
set in [open $::env(VIEWS_PORTS)]
while {[gets $in line] >= 0} {
    lassign $line port side edge value checks
    dict set flat $port $side,$edge $value
    if {[string match rst_* $port]} { dict set reset_checks $port $side $checks }
}
close $in

# Compare them with the model's, group by group
set groups {
    cap_* "setup and hold" corr_* "clock-to-output" ring_in_* "setup and hold" ring_out_* "clock-to-output"
    scan_in* "setup and hold" scan_out* "clock-to-output" * "times"
}
set results {}
dict for {port expected} $flat {
    if {[string match rst_* $port]} continue
    set model {}
    foreach time [port_times $port] {
        lassign $time side edge value
        dict set model $side,$edge $value
    }
    foreach {pattern what} $groups {
        if {[string match $pattern $port]} break
    }
    dict for {key value} $expected {
        if {[dict exists $model $key]} {
            set model_value [dict get $model $key]
            dict lappend results $pattern [list [expr {abs($model_value - $value)}] $port $key $value $model_value]
        } else {
            dict lappend results $pattern [list missing $port $key $value none]
        }
    }
}
set compared 0
foreach {pattern what} $groups {
    if {![dict exists $results $pattern]} continue
    set entries [dict get $results $pattern]
    set count [llength [lsort -unique [lmap entry $entries { lindex $entry 1 }]]]
    incr compared $count
    set missing [lsearch -all -inline -index 0 $entries missing]
    if {[llength $missing]} {
        lassign [lindex $missing 0] difference port key
        check 0 "$pattern: [llength $missing] times at $count ports have no arc in the model, first $port $key"
        continue
    }
    lassign [lindex [lsort -real -decreasing -index 0 $entries] 0] difference port key value model_value
    check [expr {$difference <= $tolerance}] [format \
        "%s: %s at %d ports within %.3f ps of flat timing (limit %.1f), worst at %s %s (flat %.3f, model %.3f ps)" \
        $pattern $what $count $difference $tolerance $port [string map {, " "} $key] $value $model_value]
}

# Compare each reset port check by check. Flat timing holds them without their delay bound, which no
# arc can hold, and a side that neither times passes only where the constraints drop it at the port.
set reset_ports [lsort -unique [concat [lsearch -all -inline -glob [dict keys $bits] rst_*] \
                                       [lsearch -all -inline -glob [dict keys $flat] rst_*]]]
if {![llength $reset_ports]} { check 0 "rst_*: no reset ports in the model or in flat timing" }
foreach port $reset_ports {
    set in_model [dict exists $bits $port]
    set model_times [expr {$in_model ? [port_times $port] : {}}]
    set clocks {}
    set port_compared 0
    foreach side {max min} {
        set flat_checks [expr {[dict exists $reset_checks $port $side] ? [dict get $reset_checks $port $side] : {}}]
        set model_checks [expr {$in_model ? [port_checks $port $side] : {}}]
        lappend clocks {*}[lmap check [concat $flat_checks $model_checks] { lindex $check 1 }]
        set clock_text [expr {[llength $clocks] ? " to [join [lsort -unique $clocks] { and }]" : ""}]
        set checks [lsort -unique [concat $flat_checks $model_checks]]
        set what [join [lsort -unique [lmap check $checks { lindex $check 0 }]] " and "]
        if {$what eq ""} { set what [expr {$side eq "max" ? "setup" : "hold"}] }

        # Gather the times of both, by edge
        set flat_values {}
        foreach edge {rise fall} {
            if {[dict exists $flat $port $side,$edge]} { dict set flat_values $edge [dict get $flat $port $side,$edge] }
        }
        set model_values {}
        foreach time [lsearch -all -inline -index 0 $model_times $side] {
            dict set model_values [lindex $time 1] [lindex $time 2]
        }
        set missing {}
        dict for {edge value} $flat_values {
            if {![dict exists $model_values $edge]} { lappend missing $edge }
        }
        set extra {}
        dict for {edge value} $model_values {
            if {![dict exists $flat_values $edge]} { lappend extra $edge }
        }

        # Judge the side
        if {![dict size $flat_values] && ![dict size $model_values]} {
            if {$side eq "min" && $port in $hold_dropped} {
                note "$port: no $what arc$clock_text in the model, because the functional constraints drop hold at\
                      the port and flat timing has none"
            } else {
                check 0 "$port: no $what$clock_text in the model or in flat timing, and the constraints give no reason"
            }
        } elseif {[llength $missing]} {
            check 0 "$port: no $what arc$clock_text in the model for the [join $missing { and }] of flat timing"
        } elseif {[llength $extra]} {
            check 0 "$port: $what arc$clock_text in the model for [join $extra { and }], which flat timing does not time"
        } elseif {[lsort $flat_checks] ne [lsort $model_checks]} {
            check 0 "$port: flat timing ends in [join $flat_checks {, }], the model in [join $model_checks {, }]"
        } else {
            set difference 0.0
            set figures {}
            dict for {edge value} $flat_values {
                set model_value [dict get $model_values $edge]
                set difference [expr {max($difference, abs($model_value - $value))}]
                lappend figures [format "%s flat %.3f model %.3f" $edge $value $model_value]
            }
            set reference "flat timing"
            if {[dict exists $bounds $port]} { append reference " without its [format %g [dict get $bounds $port]] ps bound" }
            check [expr {$difference <= $tolerance}] [format "%s: %s%s within %.3f ps of %s (limit %.1f), %s ps" \
                $port $what $clock_text $difference $reference $tolerance [join $figures ", "]]
            set port_compared 1
        }
    }
    incr compared $port_compared
}
check [expr {$compared > 0}] "$compared of [dict size $flat] ports that flat timing times compared"

write_section $::env(VIEWS_SECTION) "Timing model, $corner corner, against flat timing of the final layout with the same constraints"
