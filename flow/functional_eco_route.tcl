# cal_tracker functional ECO, routing and repair on the routed wires

source flow/corners.tcl
source flow/extract.tcl
read_db $::env(ECO_REPAIR_DB)
source flow/functional_eco_common.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(PLACE_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]
set dir $::env(STAGE_DIR)

# Nets that need wires: those with pins on two cells or more and no wires
proc open_nets {} {
    global block
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend found $net }
    }
    return $found
}

# Route the nets without wires, around those that keep theirs. The global router follows only the nets
# whose pins change in its incremental session, so each such net has one pin taken off and put back.
proc route_open {} {
    global dir
    set nets [open_nets]
    global_route -start_incremental
    foreach net $nets {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
    global_route -end_incremental -congestion_report_file $dir/congestion.rpt
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    return [llength $nets]
}

proc report_slack {when} {
    foreach {check side} {setup max hold min} {
        foreach corner {slow fast} {
            lappend figures [format "%s %s %.1f ps" $check $corner [worst_slack -$side -corner $corner]]
        }
    }
    puts "eco: $when, [join $figures {, }]"
}

# Time on the extracted wires with the constraints read again on them and the scan enable free, as the
# routed stage does
proc time_routed_wires {} {
    global dir
    extract_for_timing $dir/routed.spef
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
}

set start [clock seconds]
puts "eco: routing [route_open] nets"
puts "eco: first route took [expr {[clock seconds] - $start}] s"
time_routed_wires
report_slack "routed, before repair"

# Repair setup and hold with the routed stage's margins, with every base cell held, and route what
# changed. Pins are not swapped, which keeps the copied logic as the patched netlist has it for the
# equivalence check.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set places [base_places]
set held [hold_base_cells]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::env(ECO_HOLD_TOOL_ARGS)
release_cells $held
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { lappend added $inst } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} { lappend resized $inst }
}
puts "eco: routed repair added [llength $added] cells and resized [llength $resized] new cells"
foreach inst $added { puts "eco: added [$inst getName] [[$inst getMaster] getName]" }
legalize_only [concat $added $resized]
set limit [expr {$::env(LOGIC_DENSITY_LIMIT) - $::env(ECO_DENSITY_MARGIN)}]
set relieved [relieve_windows [concat $added $resized] $limit $limit]
puts "eco: [llength $relieved] cells moved out of windows over [expr {round(100 * $limit)}]%"
set channel [open $dir/moved.txt w]
foreach inst [moved_base_cells $places] {
    puts "eco: base cell [$inst getName] moved"
    puts $channel [$inst getName]
}
close $channel
set changed {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend changed [[$iterm getNet] getName] }
    }
}
if {[llength $changed]} {
    puts "eco: wires taken off [unwire $changed] nets"
    puts "eco: routing [route_open] nets again"
}
time_routed_wires
report_slack "routed, after repair"

# Route again the nets of the router's last markers, round by round
proc marker_nets {report} {
    global block
    set names {}
    set markers 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [[$block findNet $name] getSigType] eq "SIGNAL"} { lappend names $name }
        }
    }
    close $channel
    return [list $markers [lsort -unique $names]]
}
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
    lassign [marker_nets $dir/drc.rpt] markers names
    puts "eco: $markers router markers on [llength $names] signal nets"
    if {!$markers} break
    unwire $names
    route_open
}
lassign [marker_nets $dir/drc.rpt] markers names
puts "eco: $markers router markers left"
check_antennas -report_file $dir/antenna.rpt
global_connect
puts [format "eco: densest window after routing %.1f%%" [expr {100 * [lindex [densest_window [window_free_areas] [window_used_areas]] 0]}]]

write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
