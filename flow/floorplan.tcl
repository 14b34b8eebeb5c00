# cal_tracker floorplan

source flow/libraries.tcl
source flow/scan_swap.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Measure cells and macros as they will stand in the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} { set area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}] }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core for the target utilization, twice as wide as tall, unless the settings hold an outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]
if {$::env(CORE_ROWS) ne ""} {
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
} else {
    set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
    set rows [expr {int(round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height))}]
    set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin $::env(CORE_MARGIN)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS_TCL)

# Swap the flops for scan flops
swap_scan_flops

# Place macros in microns, on the site grid counted from the core's corner
proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# Let the placer of macros move each one onto the tracks of its pin layer, or the router finds no way into the pins
proc place_macro_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
# Move a macro toward its pin side until its pins lie midway between two M5 tracks. With the pins right on
# a track, the router stacks each pin's via in place, and the pins of one edge then crowd onto one M5 track.
proc clear_pin_tracks {inst} {
    global block
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set phase [expr {($center - $origin) % $pitch}]
    lassign [$inst getLocation] x y
    if {[$inst getOrient] eq "MY"} {
        set x [expr {$x + ($pitch / 2 - $phase + $pitch) % $pitch}]
    } else {
        set x [expr {$x - ($phase - $pitch / 2 + $pitch) % $pitch}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    global micron
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set halo $::env(MACRO_HALO)

# Find the macros by master and name
set feedback {}
set reference {}
set state {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {[string match $::env(FEEDBACK_MACROS) $name]} { lappend feedback $inst } else { lappend reference $inst }
        }
        fakeram7_64x256 { lappend state $inst }
    }
}
if {[llength $feedback] != 4 || [llength $reference] != 4 || [llength $state] != 2} {
    error "floorplan: expected 4 feedback, 4 reference and 2 state macros, found [llength $feedback], [llength $reference], [llength $state]"
}

# Place the capture rows at the west end, feedback north and reference south.
# In each pair the western macro is mirrored, so that both face the channel with their pins.
foreach row [list $feedback $reference] side {north south} {
    lassign [macro_size [lindex $row 0]] capture_width capture_height
    if {$side eq "north"} {
        set y [expr {$core_y0 + floor(($core_height - $capture_height) / $row_height) * $row_height}]
    } else {
        set y $core_y0
    }
    set x $core_x0
    set backs {}
    foreach {west east} $row {
        place_macro_at $west $x $y MY
        clear_pin_tracks $west
        set x [snap [expr {$x + $capture_width + $::env(CAPTURE_CHANNEL)}] $site_width $core_x0]
        place_macro_at $east $x $y R0
        clear_pin_tracks $east
        lappend backs [expr {[[$east getBBox] xMax] / double($micron)}]
        set x [snap [expr {$x + $capture_width + 2 * $halo}] $site_width $core_x0]
    }

    # Block the gap between the backs of the two pairs, which no pin reaches
    set gap [list [lindex $backs 0] $y [expr {[lindex $backs 0] + 2 * $halo}] [expr {$y + $capture_height}]]
    odb::dbBlockage_create $block {*}[lmap value $gap { expr {round($value * $micron)} }]
}

# Place the state macros on the south edge at the east end, facing each other
lassign [macro_size [lindex $state 0]] state_width state_height
set east_x [expr {$core_x0 + floor(($core_width - $state_width) / $site_width) * $site_width}]
set west_x [snap [expr {$east_x - $::env(STATE_CHANNEL) - $state_width}] $site_width $core_x0]
place_macro_at [lindex $state 0] $west_x $core_y0 MY
place_macro_at [lindex $state 1] $east_x $core_y0 R0

# Cut the rows around the macros and add taps. The rows stop further from the macros' pin edges, so that
# no rail via stands in the way of the pins' M4 wires.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $halo

# Place every port where the pin order file puts it, one port at a time
source flow/pin_order.tcl
proc place_ordered_pins {file} {
    global block micron
    set order [pin_order_read $file]
    lassign [dict get $order shape] depth width
    set pins [pin_order_pins $order]

    # The file names every signal port of the design, and nothing else
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] 1 }
    }
    set named {}
    set unknown {}
    foreach pin $pins {
        set port [lindex $pin 0]
        dict set named $port 1
        if {![dict exists $ports $port]} { lappend unknown $port }
    }
    set missing [lmap port [dict keys $ports] { expr {[dict exists $named $port] ? [continue] : $port} }]
    if {[llength $unknown]} { error "floorplan: $file names ports that the design lacks ([llength $unknown]): [lrange $unknown 0 9]" }
    if {[llength $missing]} { error "floorplan: $file misses ports of the design ([llength $missing]): [lrange [lsort $missing] 0 9]" }

    # Each side's layer, its tracks across the side, and the pins' clearance
    set die [$block getDieArea]
    set origin [dict create west [$die yMin] east [$die yMin] south [$die xMin] north [$die xMin]]
    set length [dict create west [$die dy] east [$die dy] south [$die dx] north [$die dx]]
    set half_depth [expr {$depth / 2.0}]
    set centre [dict create \
        west [list [expr {[$die xMin] / double($micron) + $half_depth}] {}] \
        east [list [expr {[$die xMax] / double($micron) - $half_depth}] {}] \
        south [list {} [expr {[$die yMin] / double($micron) + $half_depth}]] \
        north [list {} [expr {[$die yMax] / double($micron) - $half_depth}]]]
    set tracks {}
    set faults {}
    foreach side {west east south north} {
        set setting [expr {$side in {west east} ? "PIN_LAYER_HORIZONTAL" : "PIN_LAYER_VERTICAL"}]
        set layer [[ord::get_db_tech] findLayer $::env($setting)]
        set grid [$block findTrackGrid $layer]
        set positions [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
        dict set tracks $side [dict create layer $::env($setting) pitch $pitch spacing [$layer getSpacing] \
            positions [lsort -integer -unique $positions]]
    }
    set width_dbu [expr {round($width * $micron)}]
    set depth_dbu [expr {round($depth * $micron)}]
    foreach side {west east south north} {
        set grid [dict get $tracks $side]
        set previous ""
        foreach pin [pin_order_side $pins $side] {
            lassign $pin port - layer position
            set at [expr {[dict get $origin $side] + round($position * $micron)}]
            set along [expr {$at - [dict get $origin $side]}]
            if {$layer ne [dict get $grid layer]} { lappend faults "$port on $layer, not [dict get $grid layer] of the $side side" }
            if {[lsearch -sorted -integer [dict get $grid positions] $at] < 0} { lappend faults [format "%s at %.3f is off the %s tracks" $port $position $layer] }
            if {$along - $width_dbu / 2 < $depth_dbu || $along + $width_dbu / 2 > [dict get $length $side] - $depth_dbu} {
                lappend faults [format "%s at %.3f is off the %s side or in its corner" $port $position $side]
            }
            if {$previous ne ""} {
                lassign $previous other before
                if {$at - $before < 2 * [dict get $grid pitch] || $at - $before - $width_dbu < [dict get $grid spacing]} {
                    lappend faults [format "%s and %s are %.3f um apart, less than two %s tracks" $other $port [expr {($at - $before) / double($micron)}] $layer]
                }
            }
            set previous [list $port $at]
        }
    }
    if {[llength $faults]} { error "floorplan: $file places pins where they cannot stand ([llength $faults]): [join [lrange $faults 0 9] {; }]" }

    # Place them, fixed
    foreach pin $pins {
        lassign $pin port side layer position
        lassign [dict get $centre $side] x y
        set at [expr {[dict get $origin $side] / double($micron) + $position}]
        if {$x eq ""} { set x $at } else { set y $at }
        set size [expr {$side in {west east} ? [list $depth $width] : [list $width $depth]}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    }
    foreach side {west east south north} {
        set placed [pin_order_side $pins $side]
        puts [format "floorplan: %3d pins on the %-5s side from %.3f to %.3f um, in the order of %s" \
            [llength $placed] $side [lindex $placed 0 3] [lindex $placed end 3] $file]
    }
}
place_ordered_pins $::env(PIN_ORDER)

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
