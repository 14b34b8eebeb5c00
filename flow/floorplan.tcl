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

# Size the core for the target utilization, twice as wide as tall
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($micron)}]
set site_width [expr {[$site getWidth] / double($micron)}]
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set rows [expr {int(round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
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
        set band_high $y
    } else {
        set y $core_y0
        set band_low [expr {$y + $capture_height}]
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
    set capture_east [lindex $backs end]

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

# Place the pins by side
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names cap_*] -region left:[expr {$band_low + $halo}]-[expr {$band_high - $halo}]
set_io_pin_constraint -pin_names [port_names corr_*] -region right:[expr {$die_height / 2}]-[expr {$die_height - $margin}]
set_io_pin_constraint -pin_names [port_names ring_*] -region top:[expr {$west_x - 12}]-[expr {$west_x + 12}]
set_io_pin_constraint -pin_names [port_names clk_*] -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [port_names {rst_* scan_en test_mode scan_in* scan_out*}] \
    -region bottom:[expr {$capture_east + $margin}]-[expr {$middle - 5}]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
