# cal_tracker abstract and netlist

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set work $::env(VIEWS_WORK)

# Find the physical-only masters: fill, taps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[lsearch -glob {CORE_SPACER CORE_WELLTAP ENDCAP*} [$master getType]] >= 0} {
            lappend physical [$master getName]
        }
    }
}
set counts {}
foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
set physical_count 0
foreach name $physical {
    if {[dict exists $counts $name]} { incr physical_count [dict get $counts $name] }
}
puts "views: [llength [$block getInsts]] instances, $physical_count of them fill and taps"

# Write the netlist without them
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
set out [open $work/netlist.txt w]
puts $out "instances [llength [$block getInsts]]"
puts $out "physical $physical_count"
puts $out "masters $physical"
close $out

# Write the abstract with every layer in use blocked over the die
set raw $work/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# Signals end at the top signal layer, and the supply mesh lies above it
set top_level [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]] getRoutingLevel]
set die [$block getDieArea]
proc um {value} { regsub {\.?0+$} [format %.3f [expr {double($value) / $::micron}]] {} }
proc rect_line {rect} { return "        RECT  [join [lmap value $rect { um $value }]] ;" }

# Cut a rectangle out of a list of rectangles, each {x1 y1 x2 y2}
proc cut_rect {rects hole} {
    lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
    set kept {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$hole_x1 >= $x2 || $hole_x2 <= $x1 || $hole_y1 >= $y2 || $hole_y2 <= $y1} {
            lappend kept $rect
            continue
        }
        if {$hole_y1 > $y1} { lappend kept [list $x1 $y1 $x2 $hole_y1] }
        if {$hole_y2 < $y2} { lappend kept [list $x1 $hole_y2 $x2 $y2] }
        set low [expr {max($y1, $hole_y1)}]
        set high [expr {min($y2, $hole_y2)}]
        if {$hole_x1 > $x1} { lappend kept [list $x1 $low $hole_x1 $high] }
        if {$hole_x2 < $x2} { lappend kept [list $hole_x2 $low $x2 $high] }
    }
    return $kept
}

# Collect the signal pins by layer and the supply mesh by net and layer
set pin_shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set supply_pins {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level} continue
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $shapes]} { error "supply net [$net getName] has no shapes above the signal layers" }
    lappend supply_pins [$net getName] $use $shapes
}

# Supply pins on the mesh above the signal layers
set lines {}
foreach {name use shapes} $supply_pins {
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer [lsort [dict keys $shapes]] {
        lappend lines "      LAYER $layer ;"
        foreach rect [dict get $shapes $layer] { lappend lines [rect_line $rect] }
    }
    lappend lines "    END" "  END $name"
    puts "views: $name pin on [join [lsort [dict keys $shapes]] { and }]"
}

# Obstructions on every signal layer, kept a spacing clear of the signal pins so that a wire of
# the top can land on them. The die is split into strips as deep as these holes at each edge and
# a middle part, and the holes are cut from the strips.
lappend lines "  OBS"
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set spacing [$layer getSpacing]
    set holes {}
    if {[dict exists $pin_shapes [$layer getName]]} {
        foreach rect [dict get $pin_shapes [$layer getName]] {
            lassign $rect x1 y1 x2 y2
            lappend holes [list [expr {max($x1 - $spacing, $die_x1)}] [expr {max($y1 - $spacing, $die_y1)}] \
                                [expr {min($x2 + $spacing, $die_x2)}] [expr {min($y2 + $spacing, $die_y2)}]]
        }
    }
    set west 0
    set east 0
    set south 0
    set north 0
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        if {$x1 == $die_x1} { set west [expr {max($west, $x2 - $die_x1)}] }
        if {$x2 == $die_x2} { set east [expr {max($east, $die_x2 - $x1)}] }
        if {$y1 == $die_y1} { set south [expr {max($south, $y2 - $die_y1)}] }
        if {$y2 == $die_y2} { set north [expr {max($north, $die_y2 - $y1)}] }
    }
    set middle_x1 [expr {$die_x1 + $west}]
    set middle_x2 [expr {$die_x2 - $east}]
    set pieces [list [list $middle_x1 [expr {$die_y1 + $south}] $middle_x2 [expr {$die_y2 - $north}]]]
    if {$west} { lappend pieces [list $die_x1 $die_y1 $middle_x1 $die_y2] }
    if {$east} { lappend pieces [list $middle_x2 $die_y1 $die_x2 $die_y2] }
    if {$south} { lappend pieces [list $middle_x1 $die_y1 $middle_x2 [expr {$die_y1 + $south}]] }
    if {$north} { lappend pieces [list $middle_x1 [expr {$die_y2 - $north}] $middle_x2 $die_y2] }
    foreach hole $holes { set pieces [cut_rect $pieces $hole] }
    lappend lines "    LAYER [$layer getName] ;"
    foreach rect $pieces { lappend lines [rect_line $rect] }
}
lappend lines "  END"

# Keep the written header and signal pins, and put the new supply pins and obstructions in
# place of the written ones, which block M8 and M9 whole and give the supply on M9 alone
set in [open $raw]
set written [split [read $in] \n]
close $in
if {[lsearch -exact $written "MACRO $design"] < 0 || [lsearch -exact $written "END $design"] < 0} {
    error "$raw holds no macro $design"
}
set supply_names [lmap {name use shapes} $supply_pins { set name }]
set kept {}
set skip ""
foreach line $written {
    if {$skip ne ""} {
        if {$line eq $skip} { set skip "" }
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name] && $name in $supply_names} {
        set skip "  END $name"
        continue
    }
    if {$line eq "  OBS"} {
        set skip "  END"
        continue
    }
    if {$line eq "END $design"} { lappend kept {*}$lines }
    lappend kept $line
}
set out [open $::env(VIEWS_LEF) w]
puts -nonewline $out [join $kept \n]
close $out
puts "views: abstract with signal pins on [join [lsort [dict keys $pin_shapes]] { and }],\
 obstructions up to level $top_level"
