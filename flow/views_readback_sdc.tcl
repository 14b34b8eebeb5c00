# cal_tracker written constraints read back with the netlist and SPEF

source flow/views_measure.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set ::views_checks {}

# Check that the file stands alone
set in [open $sdc]
set text [read $in]
close $in
set sourced [regexp -all -line {^\s*source\s} $text]
set helpers [regexp -all {at_mean_arrival|mean_clock_arrival|clock_tree_built} $text]
set clocks [regexp -all -line {^create_clock } $text]
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
set bounds [regexp -all -line {^set_max_delay } $text]
check [expr {!$sourced && !$helpers && $clocks > 0 && $budgets > 0}] \
    "[file tail $sdc] with $sourced source lines and $helpers helper calls, $clocks clocks, $budgets port delays, $bounds delay bounds"

# Time the netlist without fill and taps with its parasitics and the written constraints
foreach lib [concat [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $design
read_spef $::env(VIEWS_SPEF)
read_sdc $sdc

# Compare the instances with the final database less its fill and taps
set in [open $::env(VIEWS_WORK)/netlist.txt]
set recorded [split [string trim [read $in]] \n]
close $in
set total [lindex [lsearch -inline $recorded {instances *}] 1]
set physical [lindex [lsearch -inline $recorded {physical *}] 1]
set expected [expr {$total - $physical}]
set instances [llength [get_cells *]]
check [expr {$instances == $expected}] "[file tail $::env(VIEWS_NETLIST)] links $instances instances, the final database less fill and taps $expected"

# Compare the slacks with the project's constraints on the final database
set facts {}
set in [open $::env(VIEWS_FACTS)]
while {[gets $in line] >= 0} { dict set facts [lindex $line 0] [lrange $line 1 end] }
close $in
set unannotated [unannotated_drivers]
set final_unannotated [expr {[dict exists $facts unannotated] ? [dict get $facts unannotated] : "none"}]
check [expr {$unannotated == $final_unannotated}] \
    "[file tail $::env(VIEWS_SPEF)] leaves $unannotated drivers without parasitics, the final database $final_unannotated"
set differ {}
set compared 0
foreach figure [slack_figures] {
    lassign $figure name setup hold
    incr compared
    if {$name eq "design"} { set design_figures "setup $setup ps, hold $hold ps" }
    if {![dict exists $facts $name]} {
        lappend differ "$name missing"
        continue
    }
    foreach written [list $setup $hold] project [dict get $facts $name] {
        set numbers [expr {[string is double -strict $written] && [string is double -strict $project]}]
        if {$numbers ? abs($written - $project) > 0.01 : $written ne $project} { lappend differ "$name $written against $project" }
    }
}
set text "worst $design_figures, within 0.01 ps of the project's constraints on the final database in $compared groups of paths"
if {[llength $differ]} { append text ", differing: [lrange $differ 0 3]" }
check [expr {$compared > 1 && [dict size $facts] == $compared + 1 && ![llength $differ]}] $text

write_section $::env(VIEWS_SECTION) "Constraints [file tail $sdc] with the netlist and SPEF, against the project's constraints, $corner corner"
