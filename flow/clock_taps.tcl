# cal_tracker SRAM clock taps

source flow/clock_arrival.tcl

# Mean arrival at the registers of a clock, clock gates and SRAMs left out
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}

# Place of a pin in database units, the middle of its shapes on an SRAM
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the nets of a clock's tree above its clock gates, each with the place and arrival of every pin on it
proc tree_nets {port} {
    set found {}
    set queue [list [$port getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set points {}
        foreach iterm [$net getITerms] {
            set time [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$time ne ""} { lappend points [concat [pin_place $iterm] $time] }
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
        lappend found [list $net $points]
    }
    return $found
}

# Pick the tree net whose arrival near the pin, with the wire to the buffer and the buffer's own delay, comes
# nearest the target. The wire is counted at a flat rate in ps per micron, and a small price on distance
# breaks ties.
proc pick_tap {nets x y target delay rate} {
    global micron
    set best ""
    set best_cost 1e9
    foreach entry $nets {
        lassign $entry net points
        foreach point $points {
            lassign $point px py time
            set distance [expr {(abs($px - $x) + abs($py - $y)) / double($micron)}]
            set estimate [expr {$time + $rate * $distance + $delay}]
            set cost [expr {abs($estimate - $target) + 0.05 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
    }
    return $best
}

# Read the schedule and find each SRAM clock pin's group
source $::env(SKEW_SCHEDULE)
proc schedule_group {name} {
    foreach group $::skew_schedule {
        lassign $group group_name clock patterns offset status
        if {$status ne "built"} continue
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group } }
    }
    return ""
}
