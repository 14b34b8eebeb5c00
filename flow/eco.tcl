# cal_tracker routing ECO

source flow/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)
source flow/clock_taps.tcl

# Time on the parasitics as they read back from SPEF, as sign-off does. The same extraction, timed in the
# session, gave the clock trees 40 to 60% less delay, mostly for want of the coupling capacitance.
proc time_routed_wires {} {
    global dir
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_TOOL_ARGS)
    write_spef $dir/eco.spef
    read_spef $dir/eco.spef
    read_sdc $::env(FUNC_SDC)
}

# Route the given nets again, after the edits that the script makes between the two incremental steps
proc reroute {names edits} {
    global block dir
    global_route -start_incremental
    uplevel 1 $edits
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $dir/drc.rpt -verbose 1
}

# Find the SRAM clock buffers and the pin that each drives
set taps {}
foreach inst [$block getInsts] {
    if {![string match sram_clock_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { dict set taps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inst }
    }
}
puts "eco: [dict size $taps] SRAM clock taps"

# Move each SRAM clock tap that misses its scheduled arrival by more than the tolerance to a better tree net
set drc_report $::env(ROUTE_DRC)
set targets {}
for {set round 1} {$round <= $::env(ECO_TAP_ROUNDS)} {incr round} {
    time_routed_wires
    set mean {}
    foreach clock {clk_core clk_sample} { dict set mean $clock [mean_register_arrival $clock] }

    # Measure the wire delay per micron from each tap's tree net to its buffer
    set rates {}
    dict for {name buffer} $taps {
        set input [$buffer findITerm A]
        foreach iterm [[$input getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [pin_place $iterm] x0 y0
            lassign [pin_place $input] x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$distance > 5.0} {
                lappend rates [expr {([arrival [get_pins [$buffer getName]/A]] - [arrival [get_pins $driver]]) / $distance}]
            }
        }
    }
    set rate [expr {[llength $rates] ? [lindex [lsort -real $rates] [expr {[llength $rates] / 2}]] : $::env(CTS_TAP_WIRE_DELAY)}]
    puts [format "eco: round %d, clk_core mean %.1f ps, clk_sample mean %.1f ps, tap wires %.2f ps/um" \
        $round [dict get $mean clk_core] [dict get $mean clk_sample] $rate]

    # Pick a new tree net for each tap that misses, or else a new size for its buffer
    set moves {}
    set resize {}
    set nets {}
    dict for {name buffer} $taps {
        set group [schedule_group $name]
        if {$group eq ""} continue
        set clock [lindex $group 1]
        set target [expr {[dict get $mean $clock] + [lindex $group 3]}]
        dict set targets $name $target
        set error [expr {[arrival [get_pins $name]] - $target}]
        if {abs($error) <= $::env(ECO_TAP_TOLERANCE)} {
            puts [format "eco: %-44s %+6.1f ps off, kept" $name $error]
            continue
        }
        if {![dict exists $nets $clock]} {
            set candidates {}
            foreach entry [lrange [tree_nets [$block findBTerm $clock]] 1 end] {
                set driver ""
                foreach iterm [[lindex $entry 0] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
                if {$driver ne "" && [string match sram_clock_* [$driver getName]]} continue
                lappend candidates $entry
            }
            dict set nets $clock $candidates
        }
        set input [$buffer findITerm A]
        set delay [expr {[arrival [get_pins $name]] - [arrival [get_pins [$buffer getName]/A]]}]
        lassign [pin_place $input] x y
        set net [pick_tap [dict get $nets $clock] $x $y $target $delay $rate]
        if {[$net getName] ne [[$input getNet] getName]} {
            puts [format "eco: %-44s %+6.1f ps off, tap moved from %s to %s" $name $error [[$input getNet] getName] [$net getName]]
            lappend moves [list $input $net]
        } else {
            lappend resize $name
        }
    }

    # Try every size on the buffers that keep their tap, and keep the size nearest the target
    set errors {}
    foreach name $resize { [dict get $taps $name] setDoNotTouch 0 }
    foreach size $::env(CTS_SRAM_BUFFER_SIZES) {
        set master [[ord::get_db] findMaster $size]
        foreach name $resize { [dict get $taps $name] swapMaster $master }
        foreach name $resize {
            dict set errors $name $size [expr {abs([arrival [get_pins $name]] - [dict get $targets $name])}]
        }
    }
    foreach name $resize {
        set ranked [lsort -real -stride 2 -index 1 [dict get $errors $name]]
        set buffer [dict get $taps $name]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $ranked 0]]
        $buffer setDoNotTouch 1
        puts [format "eco: %-44s buffer %s, %.1f ps off on these wires" $name [lindex $ranked 0] [lindex $ranked 1]]
    }
    if {![llength $moves] && ![llength $resize]} break

    # Legalize the resized buffers, and route again every net of a cell that moved and of a moved tap
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    detailed_placement
    set names {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
        }
    }
    foreach name $resize {
        foreach iterm [[dict get $taps $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
        }
    }
    foreach move $moves { lappend names [[[lindex $move 0] getNet] getName] [[lindex $move 1] getName] }
    set names [lsort -unique $names]
    puts "eco: round $round routes [llength $names] nets again"
    reroute $names {
        foreach move $moves {
            lassign $move input net
            set inst [$input getInst]
            set touched {}
            foreach other [list [$input getNet] $net] { if {[$other isDoNotTouch]} { lappend touched $other; $other setDoNotTouch 0 } }
            $inst setDoNotTouch 0
            $input disconnect
            $input connect $net
            $inst setDoNotTouch 1
            foreach other $touched { $other setDoNotTouch 1 }
        }
    }
    set drc_report $dir/drc.rpt
}

# Measure the taps as they stand
time_routed_wires
foreach clock {clk_core clk_sample} { dict set mean $clock [mean_register_arrival $clock] }
dict for {name buffer} $taps {
    set group [schedule_group $name]
    if {$group eq ""} continue
    set target [expr {[dict get $mean [lindex $group 1]] + [lindex $group 3]}]
    puts [format "eco: %-44s target %6.1f ps, arrival %6.1f ps" $name $target [arrival [get_pins $name]]]
}

# Collect the signal nets of the router's last markers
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

# Take the wires of those nets off and route them again, around the wires that stay
for {set round 1} {$round <= 2} {incr round} {
    lassign [marker_nets $drc_report] markers names
    puts "eco: $markers router markers on [llength $names] signal nets"
    if {!$markers} break
    reroute $names {}
    set drc_report $dir/drc.rpt
}
if {$drc_report ne "$dir/drc.rpt"} { file copy -force $drc_report $dir/drc.rpt }
lassign [marker_nets $dir/drc.rpt] markers names
puts "eco: $markers router markers left"

# Save the mended design
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
