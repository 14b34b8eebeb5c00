# cal_tracker views read back against the final layout

source flow/views_measure.tcl
set design $::env(DESIGN_NAME)
set ::views_checks {}

# Read the abstract into an empty database
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master in {NULL ""}} { error "$::env(VIEWS_LEF) holds no macro $design" }
set top_level [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]] getRoutingLevel]
proc um {value} { format %.3f [expr {double($value) / $::micron}] }
proc box_rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc from_def {values} { lmap value $values { expr {$value * $::micron / $::def_units} } }
proc rect_area {rect} {
    lassign $rect x1 y1 x2 y2
    expr {double($x2 - $x1) * ($y2 - $y1)}
}

# Read the die, pins, supply stripes and components of the final DEF
set def_units 1000
set die {}
set section ""
set def_pins {}
set def_places {}
set stripes {}
set components {}
set in [open $::env(VIEWS_DEF)]
while {[gets $in line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set die [from_def [list $x1 $y1 $x2 $y2]]
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS) \d+ ;} $line -> section]} continue
    if {[regexp {^END (COMPONENTS|PINS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- \S+ (\S+)} $line -> cell]} { dict incr components $cell }
        }
        PINS {
            if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
                dict set def_pins $pin {}
            } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
                dict lappend def_pins $pin [list $layer $x1 $y1 $x2 $y2]
            } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
                dict set def_places $pin [list $x $y $orient]
            }
        }
        SPECIALNETS {
            if {[regexp {^\s*- (\S+)} $line -> net]} continue
            set stripe {(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)}
            if {![regexp $stripe $line -> layer width x1 y1 x2 y2]} continue
            if {$x2 eq "*"} { set x2 $x1 }
            if {$y2 eq "*"} { set y2 $y1 }
            set half [expr {$width / 2}]
            if {$y1 == $y2} {
                set rect [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
            } else {
                set rect [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
            }
            dict lappend stripes $net,$layer [from_def $rect]
        }
    }
}
close $in
set def_instances [tcl::mathop::+ {*}[dict values $components]]
puts "views: DEF read, [dict size $def_pins] pins, $def_instances components"

# Compare the size
set width [$master getWidth]
set height [$master getHeight]
set size_equal [expr {[llength $die] == 4 && [lindex $die 0] == 0 && [lindex $die 1] == 0}]
set size_equal [expr {$size_equal && [lindex $die 2] == $width && [lindex $die 3] == $height}]
check $size_equal \
    "LEF size [um $width] x [um $height] um against the DEF's die\
     from [um [lindex $die 0]], [um [lindex $die 1]] to [um [lindex $die 2]], [um [lindex $die 3]]"

# Compare the pin names
set lef_pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
set names [lsort [dict keys $def_pins]]
check [expr {$lef_pins eq $names}] "[llength $lef_pins] LEF pins against [llength $names] DEF pins by name"

# Compare each signal pin's layer and place
set misplaced {}
set signal_count 0
set pin_shapes {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr signal_count
    set name [$mterm getName]
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend lef_shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
            dict lappend pin_shapes [[$box getTechLayer] getName] [box_rect $box]
        }
    }
    set def_shapes {}
    if {[dict exists $def_places $name]} {
        lassign [dict get $def_places $name] x y orient
        foreach shape [dict get $def_pins $name] {
            lassign $shape layer x1 y1 x2 y2
            if {$orient ne "N"} { set layer "orientation $orient" }
            lappend def_shapes [list $layer {*}[from_def [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]]
        }
    }
    if {[lsort $lef_shapes] ne [lsort $def_shapes]} { lappend misplaced $name }
}
check [expr {$signal_count > 0 && ![llength $misplaced]}] \
    "$signal_count signal pins against the DEF's layers and places[expr {[llength $misplaced] ? ", differing: [lrange $misplaced 0 4]" : ""}]"

# Compare the supply pins with the mesh stripes above the signal layers
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set name [$mterm getName]
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict lappend lef_shapes [[$box getTechLayer] getName] [box_rect $box] }
    }
    set def_shapes {}
    dict for {key rects} $stripes {
        lassign [split $key ,] net layer
        if {$net eq $name && [[$tech findLayer $layer] getRoutingLevel] > $top_level} { dict set def_shapes $layer $rects }
    }
    set same [expr {[dict size $def_shapes] > 0 && [lsort [dict keys $lef_shapes]] eq [lsort [dict keys $def_shapes]]}]
    if {$same} {
        dict for {layer rects} $def_shapes {
            if {[lsort $rects] ne [lsort [dict get $lef_shapes $layer]]} { set same 0 }
        }
    }
    set counts [lmap layer [lsort [dict keys $lef_shapes]] { format "%d on %s" [llength [dict get $lef_shapes $layer]] $layer }]
    check $same "$name pin [$mterm getSigType], [join $counts {, }], against the DEF's stripes above the signal layers"
}

# Check the obstruction layers
set blocked {}
foreach box [$master getObstructions] { dict lappend blocked [[$box getTechLayer] getName] [box_rect $box] }
set expected [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    $layer getName
}]
check [expr {[lsort [dict keys $blocked]] eq [lsort $expected]}] "obstructions on [join [lsort [dict keys $blocked]] {, }]"

# Check that each layer is blocked up to a spacing from the signal pins, and no closer
set faults {}
dict for {layer rects} $blocked {
    set spacing [[$tech findLayer $layer] getSpacing]
    set open [expr {double($width) * $height - [tcl::mathop::+ 0 {*}[lmap rect $rects { rect_area $rect }]]}]
    set pins [expr {[dict exists $pin_shapes $layer] ? [dict get $pin_shapes $layer] : {}}]
    foreach pin $pins {
        lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
        set hole [list [expr {max($pin_x1 - $spacing, 0)}] [expr {max($pin_y1 - $spacing, 0)}] \
                       [expr {min($pin_x2 + $spacing, $width)}] [expr {min($pin_y2 + $spacing, $height)}]]
        set open [expr {$open - [rect_area $hole]}]
        lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$hole_x1 < $x2 && $hole_x2 > $x1 && $hole_y1 < $y2 && $hole_y2 > $y1} {
                lappend faults "$layer closer than [um $spacing] um to a pin"
            }
        }
    }
    if {$open > 1} { lappend faults "$layer leaves [format %.3f [expr {$open / $micron / $micron}]] um2 open away from the pins" }
}
check [expr {[dict size $blocked] && ![llength $faults]}] \
    "obstructions against the die less a spacing round the pins[expr {[llength $faults] ? ", differing: [lrange [lsort -unique $faults] 0 3]" : ""}]"

# Compare the instances of the database with the DEF's components
set in [open $::env(VIEWS_WORK)/netlist.txt]
set recorded [split [string trim [read $in]] \n]
close $in
set instances [lindex [lsearch -inline $recorded {instances *}] 1]
set physical [lindex [lsearch -inline $recorded {physical *}] 1]
set masters [lrange [lsearch -inline $recorded {masters*}] 1 end]
set def_physical 0
foreach cell $masters {
    if {[dict exists $components $cell]} { incr def_physical [dict get $components $cell] }
}
check [expr {$instances ne "" && $instances == $def_instances && $physical == $def_physical}] \
    "database holds $instances instances ($physical fill and taps), DEF $def_instances ($def_physical)"

# Compare the netlist with fill and taps with the final one
proc same_file {first second} { expr {![catch {exec cmp -s $first $second}]} }
set netlist $::env(VIEWS_PHYSICAL_NETLIST)
check [same_file $netlist $::env(VIEWS_FINAL_NETLIST)] "[file tail $netlist] against the final netlist, byte for byte"
set in [open $netlist]
set netlist_physical 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s+(\S+) } $line -> cell] && $cell in $masters} { incr netlist_physical }
}
close $in
check [expr {$netlist_physical == $def_physical}] "[file tail $netlist] holds $netlist_physical fill and tap cells, DEF $def_physical"

# Compare the copied GDS and SPEF files with the final ones
check [same_file $::env(VIEWS_GDS) $::env(VIEWS_FINAL_GDS)] "[file tail $::env(VIEWS_GDS)] against the GDS that sign-off checks, byte for byte"
foreach spef $::env(VIEWS_SPEFS) {
    check [same_file $spef $::env(VIEWS_FINAL_SPEF)] "[file tail $spef] against the final extraction, byte for byte"
}

write_section $::env(VIEWS_SECTION) "Abstract, netlists, GDS and SPEF against the final layout"
