# cal_tracker logic windows over the density limit

# Spread the logic cells of windows over $limit into the nearest windows that stay at or below $room.
# Registers, clock cells and held cells stay. Needs the procedures of flow/functional_eco_common.tcl.
# Returns the cells moved.
proc relieve_logic_windows {limit room} {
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
    set moved [relieve_windows $movable $limit $room]
    lassign [densest_window [window_free_areas] [window_used_areas]] worst worst_at
    puts [format "windows: %d logic cells moved out of windows over %.0f%%, densest window %.1f%% at (%s)" \
        [llength $moved] [expr {100 * $limit}] [expr {100 * $worst}] $worst_at]
    return $moved
}
