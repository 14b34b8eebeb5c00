# cal_tracker functional ECO, clock wires held through routing

# Clock cells, as pattern, clock input and output
set clock_cells {{ICGx* CLK GCLK} {BUFx* A Y} {INVx* A Y} {HB?x* A Y}}

# Nets of the clock trees: those of sig type CLOCK, and every net that a clock cell drives from one
proc clock_nets {} {
    global block clock_cells
    set found {}
    set pending {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set found $net 1
            lappend pending $net
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            foreach cell $clock_cells {
                lassign $cell pattern input output
                if {![string match $pattern $master] || [[$iterm getMTerm] getName] ne $input} continue
                set driven [[$inst findITerm $output] getNet]
                if {$driven ne "NULL" && ![dict exists $found $driven]} {
                    dict set found $driven 1
                    lappend pending $driven
                }
            }
        }
    }
    return [dict keys $found]
}

# Pins of each net in the NETS section of a DEF, and the wiring of the nets asked for
proc read_def_nets {file names} {
    set wanted {}
    foreach name $names { dict set wanted $name 1 }
    set pins {}
    set wiring {}
    set channel [open $file]
    set inside 0
    set entry ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[string match "NETS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        append entry " " [string trim $line]
        if {[string index $entry end] ne ";"} continue
        set name [lindex [split [string trim $entry]] 1]
        if {[dict exists $wanted $name]} {
            set text [string map {( " ( " ) " ) "} $entry]
            set head [string map {\\ ""} [lindex [split $text +] 0]]
            dict set pins $name [lmap {- inst pin} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)} $head] { list $inst $pin }]
            dict set wiring $name $text
        }
        set entry ""
    }
    close $channel
    return [list $pins $wiring]
}

# Give a net the wiring of a DEF net entry, statement by statement
proc encode_def_wiring {net text} {
    global block
    set tech [ord::get_db_tech]
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string trimright $text {; }]]
    set routing 0
    set x ""
    set y ""
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$token eq "+"} {
            incr index
            set routing [expr {[lindex $tokens $index] eq "ROUTED"}]
            if {$routing} { set layer_next 1 }
            continue
        }
        if {!$routing} continue
        if {$token eq "NEW"} { set layer_next 1; continue }
        if {$layer_next} {
            set layer [$tech findLayer $token]
            set tapered [expr {[lindex $tokens $index+1] eq "TAPER"}]
            if {$tapered} { incr index }
            if {$rule ne "NULL" && !$tapered} {
                $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
            } else {
                $encoder newPath $layer ROUTED
            }
            set layer_next 0
            continue
        }
        switch -- $token {
            ( {
                lassign [lrange $tokens $index+1 $index+2] px py
                if {$px ne "*"} { set x $px }
                if {$py ne "*"} { set y $py }
                $encoder addPoint $x $y
                set index [expr {$index + 3}]
            }
            RECT {
                $encoder addRect {*}[lrange $tokens $index+2 $index+5]
                set index [expr {$index + 6}]
            }
            default {
                set via [$tech findVia $token]
                if {$via ne "NULL"} { $encoder addTechVia $via } else { $encoder addVia [$block findVia $token] }
            }
        }
    }
    $encoder end
}

# Pins of a net as the DEF names them, with the escapes taken out
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    return $pins
}

# Give back the base's wires to clock nets that the netlist and place steps unwired because they gained
# new registers, so that the router only adds the branches to them. A net that lost a pin keeps what
# wire it has and is completed as well, since its old branch ends at a cell that is gone. Returns the
# nets to complete.
proc restore_base_clock_wires {base_def} {
    global block
    set nets [clock_nets]
    lassign [read_def_nets $base_def [lmap net $nets { $net getName }]] base_pins wiring
    set completed {}
    set restored 0
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $wiring $name]} {
            puts "eco: clock net $name is not in the base"
            continue
        }
        set pins [net_pins $net]
        set lost [llength [lmap pin [dict get $base_pins $name] { expr {$pin in $pins ? [continue] : $pin} }]]
        if {$lost} {
            puts "eco: clock net $name lost $lost pins"
            if {[$net getWire] ne "NULL"} { lappend completed $net }
            continue
        }
        if {[$net getWire] ne "NULL"} continue
        encode_def_wiring $net [dict get $wiring $name]
        lappend completed $net
        incr restored
    }
    puts "eco: base wires given back to $restored clock nets"
    return $completed
}

# Cut the clearances of the held shapes near a box of another net (none for a macro) down to the room
# between them: the gap less the layer's spacing, halved where the box is held too. Each long side of a
# held shape has its own clearance, and a box off its end limits both.
proc limit_clearances {owner layer x0 y0 x1 y1} {
    upvar 1 buckets buckets boxes boxes clearances clearances held held
    set seen {}
    foreach key [bucket_keys [list $x0 $y0 $x1 $y1]] {
        if {![dict exists $buckets "$layer $key"]} continue
        foreach index [dict get $buckets "$layer $key"] {
            if {[dict exists $seen $index]} continue
            dict set seen $index 1
            lassign [lindex $boxes $index] net - spacing - u0 v0 u1 v1
            if {$net eq $owner} continue
            set room [expr {max($x0 - $u1, $u0 - $x1, $y0 - $v1, $v0 - $y1) - $spacing}]
            if {$owner ne "" && [dict exists $held $owner]} { set room [expr {$room / 2}] }
            if {$u1 - $u0 >= $v1 - $v0} {
                lassign [list $y0 $y1 $v0 $v1] near far low high
            } else {
                lassign [list $x0 $x1 $u0 $u1] near far low high
            }
            if {$near >= $high} {
                set sides 1
            } elseif {$far <= $low} {
                set sides 0
            } else {
                set sides {0 1}
            }
            foreach side $sides {
                if {$room < [lindex $clearances $index $side]} { lset clearances $index $side [expr {max(0, $room)}] }
            }
        }
    }
}

# Clearance that the guard strips keep beside each held clock shape on the guard layers, as a dict from
# net, layer and box to the shape's pieces of 1 um, each with its box, its clearance below and above (or
# left and right), the layer's spacing, and whether it holds the shape's first or last end. A special net
# gets only the layer's spacing from the router, where the tree's rule asks twice that of its trunks, and
# new wires that ran a track or two from a leaf still moved its sinks by 0.2 ps. So every piece gets
# three times the layer's spacing, but only as far as the wires, supply straps and macros around it leave
# room at the layer's spacing, so that no wire of the base has to move. Two held shapes share the room
# between them.
proc guard_clearances {nets} {
    global block
    set tech [ord::get_db_tech]
    set levels [lmap name [split $::env(ECO_GUARD_LAYERS) -] { [$tech findLayer $name] getRoutingLevel }]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set die [$block getDieArea]

    # Collect the held shapes on the guard layers, and the buckets that their clearances reach
    set held {}
    set boxes {}
    set buckets {}
    foreach net $nets {
        dict set held $net 1
        if {[$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < [lindex $levels 0] || $level > [lindex $levels 1]} continue
            set spacing [$layer getSpacing]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            set clearance [expr {min(3 * $spacing, $x0 - [$die xMin], $y0 - [$die yMin], [$die xMax] - $x1, [$die yMax] - $y1)}]
            if {$clearance <= 0} continue
            set shape_key [list $net [$layer getName] $x0 $y0 $x1 $y1]
            set across [expr {$x1 - $x0 >= $y1 - $y0}]
            lassign [expr {$across ? [list $x0 $x1] : [list $y0 $y1]}] start end
            for {set low $start} {$low < $end} {incr low $::micron} {
                set high [expr {min($low + $::micron, $end)}]
                set piece [expr {$across ? [list $low $y0 $high $y1] : [list $x0 $low $x1 $high]}]
                lassign $piece u0 v0 u1 v1
                set index [llength $boxes]
                lappend boxes [list $net [$layer getName] $spacing $clearance {*}$piece $shape_key [expr {$low == $start}] [expr {$high == $end}]]
                set reach [expr {$clearance + $spacing}]
                foreach key [bucket_keys [list [expr {$u0 - $reach}] [expr {$v0 - $reach}] [expr {$u1 + $reach}] [expr {$v1 + $reach}]]] {
                    dict lappend buckets "[$layer getName] $key" $index
                }
            }
        }
    }
    set clearances [lmap box $boxes { list [lindex $box 3] [lindex $box 3] }]
    set guard_layers {}
    foreach box $boxes { dict set guard_layers [lindex $box 1] 1 }

    # Limit each clearance by every shape of another net, supply straps and macros included
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {![dict exists $guard_layers [$layer getName]]} continue
                limit_clearances $net [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach net [$block getNets] {
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia] || ![dict exists $guard_layers [[$sbox getTechLayer] getName]]} continue
                limit_clearances $net [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set pieces [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend pieces {*}[$mpin getGeometry] }
        }
        set box [$inst getBBox]
        foreach name [lsort -unique [lmap piece $pieces { expr {[$piece getTechLayer] eq "NULL" ? [continue] : [[$piece getTechLayer] getName]} }]] {
            limit_clearances "" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    set result {}
    foreach box $boxes clearance $clearances {
        lassign $box - - spacing - x0 y0 x1 y1 shape_key first last
        dict lappend result $shape_key [list $x0 $y0 $x1 $y1 {*}$clearance $spacing $first $last]
    }
    return $result
}

# Strips along the long sides of a piece of a shape, below or left and above or right, whose outer edges
# stand each side's clearance away from it. A strip is half its clearance wide, narrower than any wire,
# so that the router keeps the layer's spacing from it and no more, as it would from a wider shape.
# Strips stop twice the layer's spacing short of the shape's ends, because the end of line rules ask more
# than the spacing of a wire that meets it end on. No strip is drawn for a clearance under 4 units.
proc guard_strips {piece} {
    lassign $piece x0 y0 x1 y1 low high spacing first last
    set cut [expr {2 * $spacing}]
    set strips {}
    if {$x1 - $x0 >= $y1 - $y0} {
        set x0 [expr {$x0 + $first * $cut}]
        set x1 [expr {$x1 - $last * $cut}]
        if {$x1 <= $x0} { return {} }
        if {$low >= 4} { lappend strips [list $x0 [expr {$y0 - $low}] $x1 [expr {$y0 - $low + $low / 2}]] }
        if {$high >= 4} { lappend strips [list $x0 [expr {$y1 + $high - $high / 2}] $x1 [expr {$y1 + $high}]] }
    } else {
        set y0 [expr {$y0 + $first * $cut}]
        set y1 [expr {$y1 - $last * $cut}]
        if {$y1 <= $y0} { return {} }
        if {$low >= 4} { lappend strips [list [expr {$x0 - $low}] $y0 [expr {$x0 - $low + $low / 2}] $y1] }
        if {$high >= 4} { lappend strips [list [expr {$x1 + $high - $high / 2}] $y0 [expr {$x1 + $high}] $y1] }
    }
    return $strips
}

# Make nets special for the router, each with its wire's shapes as special wires, and set their own
# wires aside. The router then routes around them and never moves them; every other way to hold a wire
# (FIXED, dont_touch) still lets it move. Shapes get the guard strips of the clearances given, as
# guard_clearances gives them. Returns what release_wires needs.
proc hold_wires {nets {clearances {}}} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set guarded 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set layer [$shape getTechLayer]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                set key [list $net [$layer getName] {*}$box]
                odb::dbSBox_create $special $layer {*}$box NONE
                if {![dict exists $clearances $key]} continue
                set strips {}
                foreach piece [dict get $clearances $key] { lappend strips {*}[guard_strips $piece] }
                if {[llength $strips]} { incr guarded }
                foreach strip $strips { odb::dbSBox_create $special $layer {*}$strip NONE }
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    if {[dict size $clearances]} { puts "eco: guard strips beside $guarded of [dict size $clearances] clock shapes on the guard layers" }
    return $held
}

proc release_wires {held} {
    foreach pair $held {
        lassign $pair net wire
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# Boxes of the clock nets' wires on M2, vias by their lower layer, in buckets of 1 um
proc clock_m2_buckets {margin} {
    set buckets {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [clock_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {[[$via getBottomLayer] getName] ne "M2"} continue
            } elseif {[[$shape getTechLayer] getName] ne "M2"} continue
            set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                         [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            foreach key [bucket_keys $box] { dict lappend buckets $key $box }
        }
    }
    return $buckets
}

proc bucket_keys {box} {
    lassign $box x0 y0 x1 y1
    set keys {}
    for {set i [expr {$x0 / $::micron}]} {$i <= $x1 / $::micron} {incr i} {
        for {set j [expr {$y0 / $::micron}]} {$j <= $y1 / $::micron} {incr j} { lappend keys "$i $j" }
    }
    return $keys
}

proc under_buckets {inst buckets} {
    set bbox [$inst getBBox]
    set cell [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    lassign $cell x0 y0 x1 y1
    foreach key [bucket_keys $cell] {
        if {![dict exists $buckets $key]} continue
        foreach box [dict get $buckets $key] {
            lassign $box u0 v0 u1 v1
            if {$u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} { return 1 }
        }
    }
    return 0
}

proc has_m2 {master} {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { return 1 }
            }
        }
    }
    return 0
}

# Move the new cells with M2 shapes of their own (scan flops) from under clock wires on M2 to the
# nearest free sites of their window, because a held clock wire can't give way to them. Returns the
# cells moved.
proc move_off_clock_wires {insts} {
    set buckets [clock_m2_buckets [expr {round(0.018 * $::micron)}]]
    set masters {}
    set under {}
    foreach inst $insts {
        set master [$inst getMaster]
        if {![dict exists $masters $master]} { dict set masters $master [has_m2 $master] }
        if {[dict get $masters $master] && [under_buckets $inst $buckets]} { lappend under $inst }
    }
    if {![llength $under]} { return {} }
    row_occupancy
    dict for {key boxes} $buckets {
        foreach box $boxes { take_span {*}$box }
    }
    set moved {}
    foreach inst $under {
        set point [centre $inst]
        if {[place_in_window $inst [window_of {*}$point] $point]} { lappend moved $inst }
    }
    if {[llength $moved]} { legalize_only $moved }
    set left [llength [lmap inst $moved { expr {[under_buckets $inst $buckets] ? $inst : [continue]} }]]
    puts "eco: [llength $under] new cells with M2 shapes under clock wires, [llength $moved] moved, $left still under them"
    return $moved
}

# Give nets back the base's wires where they still have every pin of the base. The router completes
# them to any new pins. Returns the names of those given back.
proc restore_base_wires {base_def names} {
    global block
    lassign [read_def_nets $base_def $names] base_pins wiring
    set restored {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $wiring $name]} continue
        set pins [net_pins $net]
        if {[llength [lmap pin [dict get $base_pins $name] { expr {$pin in $pins ? [continue] : $pin} }]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        encode_def_wiring $net [dict get $wiring $name]
        lappend restored $name
    }
    return $restored
}
