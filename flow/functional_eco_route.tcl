# cal_tracker functional ECO, routing and repair on the routed wires

source flow/corners.tcl
source flow/extract.tcl
read_db $::env(ECO_REPAIR_DB)
source flow/functional_eco_common.tcl
source flow/functional_eco_clock_wires.tcl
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

# Route the nets without wires, and complete the nets given, around those that keep theirs. The global
# router follows only the nets whose pins change in its incremental session, so each such net has one pin
# taken off and put back. Every other net is held for the detailed router, which would otherwise move
# clock wires to make way (a longer leaf_1 route of clk_core added 14 ps of insertion) and, in its repair
# of the new routes, signal wires of the base beside them.
proc route_open {{completed {}}} {
    global dir block
    set nets [lsort -unique [concat [open_nets] $completed]]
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

    # Hold the clock nets with guard strips that keep new wires clear of them, and every other net too
    set routed {}
    foreach net $nets { dict set routed $net 1 }
    set clocks [lmap net [clock_nets] { expr {[dict exists $routed $net] ? [continue] : $net} }]
    foreach net $clocks { dict set routed $net 1 }
    set others [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} || [dict exists $routed $net] ? [continue] : $net} }]
    set held [hold_wires [concat $clocks $others] [guard_clearances $clocks]]
    puts "eco: [llength $clocks] clock nets and [expr {[llength $held] - [llength $clocks]}] other nets held, [llength $completed] nets completed"
    set first [expr {[llength $completed] ? [list -first_nets [lmap net $completed { $net getName }]] : {}}]
    # Stop after 8 rounds, because markers that only a base wire's move can mend (3 on the 1 GHz layout)
    # kept the router going for 30 rounds and 5 minutes, and the route below mends them in seconds
    detailed_route -output_drc $dir/drc_held.rpt -verbose 1 -droute_end_iter 8 {*}$first
    release_wires $held

    # Route again with only the clock nets held, as drawn, which gives the real markers and mends them,
    # since the guard strips and the held signal wires break rules of their own
    global_route -start_incremental
    global_route -end_incremental
    set held [hold_wires $clocks]
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    release_wires $held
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

# Give back the base's clock wires that earlier steps took off, and move new scan flops off them
set completed [restore_base_clock_wires $::env(ECO_BASE_DEF)]

# Give back the base's wires to signal nets that still have every pin of the base, so that the router
# only adds their new branches and the rest of each route keeps its coupling to the clock wires
set gained [lmap net [open_nets] { expr {[$net getSigType] eq "SIGNAL" ? [$net getName] : [continue]} }]
set restored [restore_base_wires $::env(ECO_BASE_DEF) $gained]
puts "eco: base wires given back to [llength $restored] of [llength $gained] signal nets without wires"
lappend completed {*}[lmap name $restored { $block findNet $name }]
set clocks [clock_nets]
set new_cells [lmap inst [$block getInsts] { expr {[is_base $inst] || [$inst getPlacementStatus] ne "PLACED" ? [continue] : $inst} }]
set moved_nets {}
foreach inst [move_off_clock_wires $new_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ni $clocks} { lappend moved_nets [$net getName] }
    }
}
puts "eco: wires taken off [unwire $moved_nets] nets of the cells moved"

set start [clock seconds]
puts "eco: routing [route_open $completed] nets"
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
# Clock nets that the repair touched keep their wires and are completed
set changed {}
set touched_clocks {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$net in $clocks} { lappend touched_clocks $net } else { lappend changed [$net getName] }
    }
}
set touched_clocks [lsort -unique $touched_clocks]
if {[llength $changed] || [llength $touched_clocks]} {
    puts "eco: wires taken off [unwire $changed] nets"
    puts "eco: routing [route_open $touched_clocks] nets again"
}
time_routed_wires
report_slack "routed, after repair"

# Sources of the router's last markers: their count, signal nets, clock nets, and the signal nets of
# markers that hold a clock net too
proc marker_sources {report} {
    global block
    set names {}
    set clocks {}
    set beside {}
    set markers 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        set signals {}
        set clocked 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
                if {$net eq "NULL"} continue
                if {[$net getSigType] eq "SIGNAL"} { lappend signals [$net getName] }
                if {[$net getSigType] eq "CLOCK"} { lappend clocks $net; set clocked 1 }
            }
        }
        lappend names {*}$signals
        if {$clocked} { lappend beside {*}$signals }
    }
    close $channel
    return [list $markers [lsort -unique $names] [lsort -unique $clocks] [lsort -unique $beside]]
}

# Route again the signal nets of the router's last markers, round by round. In the second round a
# signal net that still meets a held clock wire gets the base's wire back where its pins are the
# base's. A clock net still in a marker from the third round on is no longer held, so that the router
# may move it, and is reported.
set released {}
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
    lassign [marker_sources $dir/drc.rpt] markers names clocks beside
    puts "eco: $markers router markers on [llength $names] signal nets and [llength $clocks] clock nets"
    if {!$markers} break
    if {$round == 2 && [llength $beside]} {
        set restored [restore_base_wires $::env(ECO_BASE_DEF) $beside]
        puts "eco: base wires given back to [llength $restored] signal nets beside clock wires"
        set names [lmap name $names { expr {$name in $restored ? [continue] : $name} }]
    }
    if {$round > 2} {
        foreach net $clocks {
            if {$net ni $released} {
                puts "eco: clock net [$net getName] no longer held"
                lappend released $net
            }
        }
    }
    unwire $names
    route_open $released
}
lassign [marker_sources $dir/drc.rpt] markers
puts "eco: [llength $released] clock nets released: [lmap net $released { $net getName }]"
puts "eco: $markers router markers left"
check_antennas -report_file $dir/antenna.rpt
global_connect
puts [format "eco: densest window after routing %.1f%%" [expr {100 * [lindex [densest_window [window_free_areas] [window_used_areas]] 0]}]]

write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
