# cal_tracker spare cells

source flow/corners.tcl
read_db $::env(SPARES_DB)
source flow/functional_eco_common.tcl
set db [ord::get_db]
set dir $::env(STAGE_DIR)
set prefix $::env(SPARE_PREFIX)
set tile $::env(SPARE_TILE)

# Keep the groups that the design holds already, as a functional ECO on a base with spares finds them
set held [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] ${prefix}*]
if {[llength $held]} {
    puts "spares: the design holds [llength $held] spare cells already, none added"
    set channel [open $dir/spares.txt w]
    puts $channel [format "%-24s %-24s %9s %9s" name cell x_um y_um]
    foreach name [lsort -dictionary $held] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $channel [format "%-24s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
    close $channel
    write_db $dir/$::env(DESIGN_NAME).odb
    return
}

set dir $::env(STAGE_DIR)
set prefix $::env(SPARE_PREFIX)
set tile $::env(SPARE_TILE)

# Spread the logic cells of windows over the limit into the nearest windows with room, since repair and
# the clock trees add cells where placement packed them. Registers and clock cells stay, so that the tree
# keeps its loads where it was built, and the cells with the most setup slack move first.
source flow/windows.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
relieve_logic_windows $::env(RELIEVE_DENSITY) $::env(SPARE_ROOM) $::env(RELIEVE_REACH) spares
set limit [expr {$::env(LOGIC_DENSITY_LIMIT) - $::env(ECO_DENSITY_MARGIN)}]

# Tiles of the logic area: those that macros leave at least the given share of free
set free [window_free_areas]
set used [window_used_areas]
set per_tile [expr {int(round($tile / $window_step))}]
set tiles {}
dict for {key area} $free {
    lassign $key i j
    dict lappend tiles "[expr {$i / $per_tile}] [expr {$j / $per_tile}]" $key
}
set chosen {}
foreach tile_key [lsort -dictionary [dict keys $tiles]] {
    set area 0.0
    foreach key [dict get $tiles $tile_key] { set area [expr {$area + [dict get $free $key]}] }
    if {$area >= $::env(SPARE_TILE_SHARE) * $tile * $tile} { lappend chosen $tile_key }
}
puts "spares: [llength $chosen] of [dict size $tiles] tiles of $tile um get a spare group"
# Put each group on the free sites of its tile's emptiest window, its inputs and clocks on one tie cell
set masters [concat $::env(SPARE_TIE) $::env(SPARE_CELLS)]
set group_area 0.0
foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no spare cell $name" }
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
}
row_occupancy
set spares {}
set skipped {}
set index 0
foreach tile_key $chosen {
    set group [format "%s%02d" $prefix $index]
    set net [odb::dbNet_create $block ${group}_tie]
    set group_cells {}
    set counts {}
    foreach name $masters {
        set kind [string tolower [regsub {x[0-9p].*$} $name {}]]
        dict incr counts $kind
        lappend group_cells [odb::dbInst_create $block [$db findMaster $name] ${group}_${kind}_[dict get $counts $kind]]
    }

    # Take the emptiest window of the tile that stays under the limit with the group and has free sites for it
    set windows [lsort -real -index 1 [lmap key [dict get $tiles $tile_key] {
        list $key [expr {([dict_get $used $key] + $group_area) / [dict get $free $key]}]
    }]]
    set placed ""
    foreach window $windows {
        lassign $window key density
        if {$density > $limit} break
        lassign [window_box {*}$key] x0 y0 x1 y1
        set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set fits 1
        foreach inst $group_cells {
            if {![place_in_window $inst $key $point]} { set fits 0; break }
        }
        if {$fits} { set placed $key; break }
        foreach inst $group_cells { $inst setPlacementStatus NONE }
    }
    if {$placed eq ""} {
        foreach inst $group_cells { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
        lappend skipped $tile_key
        continue
    }

    # Tie every input and clock low, and leave the outputs open
    set tie ""
    foreach inst $group_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} { $iterm connect $net } elseif {$tie eq ""} { set tie $iterm; $iterm connect $net }
        }
        $inst setDoNotTouch 1
        lappend spares $inst
        dict set used $placed [expr {[dict_get $used $placed] + [cell_area $inst]}]
    }
    $net setDoNotTouch 1
    incr index
}
puts [format "spares: %d spare groups of %.2f um2, %d cells" $index $group_area [llength $spares]]
foreach tile_key $skipped { puts "spares: tile ($tile_key) has no window with room for a group under [expr {round(100 * $limit)}]%" }

# Legalize with every other cell locked, which should move nothing, and check the windows
legalize_only $spares
check_placement -verbose
lassign [densest_window $free [window_used_areas]] worst worst_at
puts [format "spares: densest window with the spares %.1f%% at (%s)" [expr {100 * $worst}] $worst_at]
if {$worst > $::env(LOGIC_DENSITY_LIMIT)} { error "spares: the spares fill a window beyond the limit" }

# List the spares for the integration notes
set channel [open $dir/spares.txt w]
puts $channel [format "%-24s %-24s %9s %9s" name cell x_um y_um]
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $channel [format "%-24s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
close $channel

write_db $dir/$::env(DESIGN_NAME).odb
