# cal_tracker metal-only ECO, timing of the paths through the changed nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(PATHS_DB)
source $::env(SET_RC_TCL)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set report [open $::env(PATHS_REPORT) w]

if {$::env(PATHS_SIDE) eq "eco"} {
    # Find the worst endpoints of the paths through each changed net
    set channel [open $::env(PATHS_NETS)]
    set names [lmap line [split [read $channel] \n] { expr {$line eq "" ? [continue] : [lindex [split $line \t] 0]} }]
    close $channel
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        set ends [find_timing_paths -through $net -path_delay $side -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            set worst [find_timing_paths -to [get_pins -quiet $pin] -path_delay $side]
            if {$worst eq ""} { set worst [find_timing_paths -to [get_ports -quiet $pin] -path_delay $side] }
            puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $check $pin \
                [get_property $end slack] [get_property [lindex $worst 0] slack]]
        }
        puts "paths: $name, [llength $ends] $check endpoints"
    }
} else {
    # Time the endpoints that the layout of the change found, on the base
    set channel [open $::env(PATHS_ENDPOINTS)]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] name - pin
        set target [get_pins -quiet $pin]
        if {$target eq ""} { set target [get_ports -quiet $pin] }
        set worst [find_timing_paths -to $target -path_delay $side]
        puts $report [format "%s\t%s\t%s\t\t%.1f" $name $check $pin [get_property [lindex $worst 0] slack]]
    }
    close $channel
}
close $report
puts "paths: $::env(PATHS_SIDE) [file tail $::env(PATHS_SDC)] $corner written to $::env(PATHS_REPORT)"
