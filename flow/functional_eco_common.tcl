# cal_tracker functional ECO, shared procedures

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set window_step 10.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

# Cells of release 1.1 carry a property from the netlist step on, so that later steps can hold them
proc is_base {inst} { expr {[odb::dbBoolProperty_find $inst eco_base] ne "NULL"} }

# Hold every base cell for a repair, so that only new and added cells are sized and moved: dont_touch
# keeps the size, and the lock keeps the place, which the repair's own legalization would otherwise
# shift by a site or two. Returns the cells held, for release_cells.
proc hold_base_cells {} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {![is_base $inst] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}
proc release_cells {insts} {
    foreach inst $insts {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

# Places of the base cells, and the base cells whose place differs from them
proc base_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        if {[is_base $inst]} { dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
    }
    return $places
}
proc moved_base_cells {places} {
    global block
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $inst }
    }
    return $moved
}

# Fill and taps count for nothing in the logic density, as in the floorplan check
proc is_filler {master} { expr {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} }

proc box_um {box} {
    list [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}] \
         [expr {[$box xMax] / double($::micron)}] [expr {[$box yMax] / double($::micron)}]
}

# Window of a point, by its column and row of 10 um from the core's corner
proc window_of {x y} {
    list [expr {int(($x - $::core_x0) / $::window_step)}] [expr {int(($y - $::core_y0) / $::window_step)}]
}

proc window_box {i j} {
    set x0 [expr {$::core_x0 + $i * $::window_step}]
    set y0 [expr {$::core_y0 + $j * $::window_step}]
    list $x0 $y0 [expr {min($x0 + $::window_step, $::core_x1)}] [expr {min($y0 + $::window_step, $::core_y1)}]
}

# Free area of each window outside the macros and their halos, for the windows that the floorplan check judges
proc window_free_areas {} {
    global block
    set halo $::env(MACRO_HALO)
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [box_um [$inst getBBox]] : [continue]} }]
    set free {}
    set columns [expr {int(ceil(($::core_x1 - $::core_x0) / $::window_step))}]
    set rows [expr {int(ceil(($::core_y1 - $::core_y0) / $::window_step))}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lassign [window_box $i $j] x0 y0 x1 y1
            set area [expr {($x1 - $x0) * ($y1 - $y0)}]
            foreach macro $macros {
                lassign $macro u0 v0 u1 v1
                set w [expr {min($x1, $u1 + $halo) - max($x0, $u0 - $halo)}]
                set h [expr {min($y1, $v1 + $halo) - max($y0, $v0 - $halo)}]
                if {$w > 0 && $h > 0} { set area [expr {$area - $w * $h}] }
            }
            if {$area >= 0.25 * $::window_step * $::window_step} { dict set free "$i $j" $area }
        }
    }
    return $free
}

# Logic area in each window, each cell counted in the window of its lower left corner
proc window_used_areas {} {
    global block
    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master] || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict set used [window_of $x0 $y0] [expr {[dict_get $used [window_of $x0 $y0]] + ($x1 - $x0) * ($y1 - $y0)}]
    }
    return $used
}

proc dict_get {dictionary key} { expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0} }

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::micron) / $::micron}
}

# Densest window of logic, as {density window}
proc densest_window {free used} {
    set worst {0.0 {}}
    dict for {key area} $free {
        set density [expr {[dict_get $used $key] / $area}]
        if {$density > [lindex $worst 0]} { set worst [list $density $key] }
    }
    return $worst
}

proc centre {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Lock every placed cell but the given ones around a legalization, so that only those move
proc legalize_only {insts} {
    global block
    set moving {}
    foreach inst $insts { dict set moving $inst 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found $iterm; continue }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$pin eq "A" && $output ne "NULL" && [llength [$inst getITerms]] <= 4 && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Move pins and ports from their nets to another one, and return the nets that they leave
proc move_pins {pins net} {
    set left {}
    foreach pin $pins {
        lappend left [$pin getNet]
        $pin disconnect
        $pin connect $net
    }
    return $left
}

# Take the wires off nets, by name, so that the routing step routes them again
proc unwire {names} {
    global block
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# Free sites by row: every placed cell and hard blockage takes its span of each row that it covers. Rows
# are cut by the macros, so a level of rows may hold several.
proc row_occupancy {} {
    global block
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set ::levels [lsort -integer [dict keys $segments]]
    set ::level_rows [lmap y $::levels { dict get $segments $y }]
    set ::row_y0 [lindex $::levels 0]
    set ::row_height [expr {[lindex $::levels 1] - $::row_y0}]
    set ::taken {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes { take_span {*}$box }
}

proc take_span {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::row_y0) / $::row_height)}]
    set last [expr {min([llength $::levels] - 1, ($y1 - 1 - $::row_y0) / $::row_height)}]
    for {set index $first} {$index <= $last} {incr index} { dict lappend ::taken $index [list $x0 $x1] }
}

# Put a cell on the free sites of a window nearest a point (in um), and return 0 where none are free
proc place_in_window {inst key point} {
    lassign $point x y
    lassign [window_box {*}$key] wx0 wy0 wx1 wy1
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set tx [expr {round($x * $::micron) - $width / 2}]
    set ty [expr {round($y * $::micron)}]
    set best ""
    set distance 1e18
    for {set index 0} {$index < [llength $::levels]} {incr index} {
        set row_y [lindex $::levels $index]
        if {$row_y < round($wy0 * $::micron) || $row_y >= round($wy1 * $::micron) || $row_y + $height > round($::core_y1 * $::micron)} continue
        set spans [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
        foreach segment [lindex $::level_rows $index] {
            lassign $segment row_x0 row_x1 orient site
            set low [expr {max($row_x0, round($wx0 * $::micron))}]
            set high [expr {min($row_x1, round($wx1 * $::micron) + $width)}]
            if {$high - $low < $width} continue
            set start $low
            foreach span [concat $spans [list [list $high $high]]] {
                lassign $span s0 s1
                if {$s1 <= $start} continue
                set end [expr {min($s0, $high)}]
                if {$end - $start >= $width} {
                    set cx [expr {min(max($tx, $start), $end - $width)}]
                    set cx [expr {$row_x0 + (($cx - $row_x0 + $site - 1) / $site) * $site}]
                    if {$cx + $width <= $end && $cx < round($wx1 * $::micron)} {
                        set d [expr {abs($cx - $tx) + abs($row_y - $ty)}]
                        if {$d < $distance} { set best [list $cx $row_y $orient]; set distance $d }
                    }
                }
                set start [expr {max($start, $s1)}]
                if {$start >= $high} break
            }
        }
    }
    if {$best eq ""} { return 0 }
    lassign $best cx row_y orient
    $inst setOrient $orient
    $inst setLocation $cx $row_y
    $inst setPlacementStatus PLACED
    take_span $cx $row_y [expr {$cx + $width}] [expr {$row_y + $height}]
    return 1
}

# Move cells of the given ones, in their order, out of the windows that they fill beyond a limit, each to
# the nearest window with room under a second limit and within a reach in um, then legalize them; returns
# the cells moved
proc relieve_windows {movable limit room {reach 1e9}} {
    set free [window_free_areas]
    set used [window_used_areas]
    set over {}
    dict for {key area} $free {
        if {[dict_get $used $key] > $limit * $area} { dict set over $key 1 }
    }
    if {![dict size $over]} { return {} }
    row_occupancy
    set moved {}
    foreach inst $movable {
        lassign [box_um [$inst getBBox]] x0 y0
        set key [window_of $x0 $y0]
        if {![dict exists $over $key] || [dict_get $used $key] <= $limit * [dict get $free $key]} continue
        set area [cell_area $inst]
        set point [centre $inst]
        set order [lsort -real -index 1 [lmap other [dict keys $free] {
            lassign [window_box {*}$other] u0 v0 u1 v1
            list $other [expr {hypot(max($u0 - [lindex $point 0], 0, [lindex $point 0] - $u1), max($v0 - [lindex $point 1], 0, [lindex $point 1] - $v1))}]
        }]]
        foreach other $order {
            lassign $other other distance
            if {$distance > $reach} break
            if {[dict exists $over $other] || [dict_get $used $other] + $area > $room * [dict get $free $other]} continue
            if {![place_in_window $inst $other $point]} continue
            dict set used $key [expr {[dict get $used $key] - $area}]
            dict set used $other [expr {[dict_get $used $other] + $area}]
            lappend moved $inst
            break
        }
    }
    if {[llength $moved]} { legalize_only $moved }
    return $moved
}
