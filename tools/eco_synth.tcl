# cal_tracker synthesis for the functional ECO

# Run the project's synthesis script, writing how its operators were built where SYNTH_CHOICES names a
# file, and building them as such a file tells where SYNTH_LIKE names one. The base's choices are
# written by a second run of the base's synthesis, which gives its netlist byte for byte.
rename synthesize project_synthesize
proc synthesize {args} {
    if {[info exists ::env(SYNTH_LIKE)]} { lappend args -like $::env(SYNTH_LIKE) }
    project_synthesize {*}$args
    if {[info exists ::env(SYNTH_CHOICES)]} { report_choices > $::env(SYNTH_CHOICES) }
}
source tools/synth.tcl
