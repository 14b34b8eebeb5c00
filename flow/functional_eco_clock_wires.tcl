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

# Make nets special for the router, each with its wire's shapes as special wires, and set their own
# wires aside. The router then routes around them and never moves them; every other way to hold a wire
# (FIXED, dont_touch) still lets it move. Returns what release_wires needs.
proc hold_wires {nets} {
    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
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
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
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

# Give nets back the base's wires where they still have every pin of the base, for nets that the
# router can't route again beside held clock wires although both were routed so in the base. The
# router completes them to any new pins. Returns the names of those given back.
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
