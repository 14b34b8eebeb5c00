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
set in [open $::env(VIEWS_MODEL_SDC)]
set command ""
foreach line [split [read $in] \n] {
    append command $line \n
    if {![info complete $command]} continue
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name in $kept || ($name eq "set_timing_derate" && ![string match {*\[get_*} $command])} {
        incr references [regsub -all {\s-reference_pin \[get_pins (?:\{[^\}]*\}|\S+)\]} $command {} command]
        eval $command
    }
    set command ""
}
close $in
puts "views: constraints read, $references reference pins taken off"

# Read the flat times of each port
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set flat {}
set in [open $::env(VIEWS_PORTS)]
while {[gets $in line] >= 0} {
    lassign $line port side edge value
    dict set flat $port $side,$edge $value
}
close $in

# Compare them with the model's, group by group. The reset ports are left out, because flat timing
# bounds them by the delay limit of the constraints, which the model does not hold.
set groups {
    cap_* "setup and hold" corr_* "clock-to-output" ring_in_* "setup and hold" ring_out_* "clock-to-output"
    scan_in* "setup and hold" scan_out* "clock-to-output" rst_* "" * "times"
}
set results {}
dict for {port expected} $flat {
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
    if {$what eq ""} {
        note "$pattern: $count ports not compared, since the model does not hold their delay limit"
        continue
    }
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
check [expr {$compared > 0}] "$compared of [dict size $flat] ports that flat timing times compared"

write_section $::env(VIEWS_SECTION) "Timing model, $corner corner, against flat timing of the final layout with the same constraints"
