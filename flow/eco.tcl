# cal_tracker routing ECO

source flow/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dir $::env(STAGE_DIR)

# Collect the signal nets of the router's last markers
set names {}
set markers 0
set channel [open $::env(ROUTE_DRC)]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [[$block findNet $name] getSigType] eq "SIGNAL"} { lappend names $name }
    }
}
close $channel
set names [lsort -unique $names]
puts "eco: $markers router markers on [llength $names] signal nets"

# Take the wires of those nets off and route them again, around the wires that stay
if {[llength $names]} {
    global_route -start_incremental
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $dir/drc.rpt -verbose 1
} else {
    close [open $dir/drc.rpt w]
}
set channel [open $dir/drc.rpt]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $left router markers left"

# Save the mended design
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
