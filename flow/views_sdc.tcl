# cal_tracker constraints of one mode at one corner

source flow/views_measure.tcl
set corner $::env(VIEWS_CORNER)
foreach lib [concat [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}] $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Read the project's constraints against the built trees
set ::clock_tree_built 1
read_sdc $::env(VIEWS_PROJECT_SDC)

# Write them back as the timer holds them, with the port budgets as numbers on reference pins
write_sdc -digits 6 $::env(VIEWS_SDC)

# Record the slacks and the parasitics that the written file must reproduce on the netlist
set figures [slack_figures]
set out [open $::env(VIEWS_FACTS) w]
foreach figure $figures { puts $out $figure }
puts $out [list unannotated [unannotated_drivers]]
close $out
lassign [lindex $figures 0] name setup hold
puts "views: [file tail $::env(VIEWS_SDC)] written, setup $setup ps, hold $hold ps with the project's constraints"
