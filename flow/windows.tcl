# cal_tracker logic windows over the density limit

# Cells in the order of their worst setup slack, largest first, so that a spreading moves the cells that
# lose least by a longer wire. A cell on no timed path counts as the largest.
proc order_by_slack {insts} {
    set ranked {}
    foreach inst $insts {
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
        }
        lappend ranked [list $inst $slack]
    }
    lmap pair [lsort -real -decreasing -index 1 $ranked] { lindex $pair 0 }
}

# Logic cells that a spreading may move: registers, clock cells and held cells stay, so that the trees keep
# their loads where they were built
proc movable_logic {} {
    global block
    set movable {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[$master isSequential] || [string match ICG* [$master getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1; break }
        }
        if {!$clock} { lappend movable $inst }
    }
    return $movable
}

# Logic cells of the windows over a limit, in the order of their slack
proc crowded_logic {limit} {
    set free [window_free_areas]
    set used [window_used_areas]
    set crowded {}
    foreach inst [movable_logic] {
        lassign [box_um [$inst getBBox]] x0 y0
        set key [window_of $x0 $y0]
        if {[dict exists $free $key] && [dict_get $used $key] > $limit * [dict get $free $key]} { lappend crowded $inst }
    }
    order_by_slack $crowded
}

# Spread the logic cells of windows over $limit into windows within $reach um that stay at or below $room,
# those with the most setup slack first. Needs the procedures of flow/functional_eco_common.tcl and a
# timed design. Returns the cells moved.
proc relieve_logic_windows {limit room reach {tag windows}} {
    set moved [relieve_windows [crowded_logic $limit] $limit $room $reach]
    lassign [densest_window [window_free_areas] [window_used_areas]] worst worst_at
    puts [format "%s: %d logic cells moved out of windows over %.0f%%, densest window %.1f%% at (%s)" \
        $tag [llength $moved] [expr {100 * $limit}] [expr {100 * $worst}] $worst_at]
    return $moved
}
