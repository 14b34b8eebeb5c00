# cal_tracker functional ECO, placement of the new cells

source flow/corners.tcl
read_db $::env(ECO_NETLIST_DB)
source flow/functional_eco_common.tcl
set dir $::env(STAGE_DIR)
set limit [expr {$::env(LOGIC_DENSITY_LIMIT) - $::env(ECO_DENSITY_MARGIN)}]

# Take the fill out, so that new cells find free sites
remove_fillers

# Aim each new cell at the middle of the placed cells that it is wired to through nets of few pins, those
# of its new neighbours counting as they are found. A cell wired only through larger nets, such as a copied
# operand's, aims at their drivers.
set fresh [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
proc mean_point {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}
set aim {}
foreach largest {24 100000} {
    for {set round 0} {[dict size $aim] < [llength $fresh]} {incr round} {
        set found [dict size $aim]
        foreach inst $fresh {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set small [expr {[llength [$net getITerms]] <= 24}]
                if {!$small && $largest == 24} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || (!$small && ![$other isOutputSignal])} continue
                    if {[$neighbour getPlacementStatus] ne "NONE"} {
                        lappend points [centre $neighbour]
                    } elseif {[dict exists $aim $neighbour]} {
                        lappend points [dict get $aim $neighbour]
                    }
                }
            }
            if {[llength $points]} { dict set aim $inst [mean_point $points] }
        }
        if {[dict size $aim] == $found || $round >= 16} break
    }
}
set lost [expr {[llength $fresh] - [dict size $aim]}]
if {$lost} { error "eco: $lost new cells are wired to no placed cell" }

# Report the room that the windows around the new logic leave under the density limit
set free [window_free_areas]
set used [window_used_areas]
set need 0.0
set near {}
dict for {inst point} $aim {
    set need [expr {$need + [cell_area $inst]}]
    lassign [window_of {*}$point] i j
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} { dict set near "[expr {$i + $di}] [expr {$j + $dj}]" 1 }
    }
}
set room 0.0
set windows 0
foreach key [dict keys $near] {
    if {![dict exists $free $key]} continue
    set room [expr {$room + max(0.0, $limit * [dict get $free $key] - [dict_get $used $key])}]
    incr windows
}
lassign [densest_window $free $used] worst worst_at
puts [format "eco: the %d new cells take %.1f um2, and the %d windows around them leave %.1f um2 below %.0f%%" \
    [llength $fresh] $need $windows $room [expr {100 * $limit}]]
puts [format "eco: densest window before placement %.1f%% at (%s)" [expr {100 * $worst}] $worst_at]
set base_worst $worst

# Leaf nets of a tree below a root net, through its buffers and inverters: the nets that reach the given
# pin of base scan flops and nothing else, so that a new load slows no later branch
set is_new {}
foreach inst $fresh { dict set is_new $inst 1 }
proc tree_leaves {root pin} {
    set leaves {}
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set sinks 0
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                incr others
            } elseif {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm SI] ne "NULL"} {
                if {![dict exists $::is_new $inst]} { incr sinks }
            } else {
                incr others
            }
        }
        if {$sinks && !$others} { lappend leaves $net }
    }
    return $leaves
}

# Leaves with the middle of their base sinks, and the count of those sinks
proc leaf_choices {root pin} {
    set choices {}
    foreach leaf [tree_leaves $root $pin] {
        set points {}
        foreach iterm [$leaf getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin && ![dict exists $::is_new [$iterm getInst]]} { lappend points [centre [$iterm getInst]] }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        lappend choices [list $leaf $x $y [llength $points]]
    }
    return $choices
}

# The leaf nearest a point that takes another load, else the nearest
proc nearest_leaf {point choices loads most} {
    lassign $point x y
    set best ""
    foreach open {1 0} {
        set distance 1e9
        foreach choice $choices {
            lassign $choice leaf u v count
            if {$open && $count + [dict_get $loads $leaf] >= $most} continue
            set d [expr {hypot($x - $u, $y - $v)}]
            if {$d < $distance} { set best $leaf; set distance $d }
        }
        if {$best ne ""} { return $best }
    }
    error "eco: no leaf near $point"
}

# Hang each new register on the leaf of its clock's tree nearest its aim, behind the same gate as in the
# patched netlist, with a few new loads on each leaf, and keep it within reach of the middle of that
# leaf's sinks, so that the leaf's wire and its clock slew stay as they were
set added [lmap inst $fresh { expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]} }]
set choices_of {}
set loads {}
set unwired {}
foreach inst $added {
    lassign [split [[odb::dbStringProperty_find $inst eco_clock] getValue] :] root_kind root
    if {$root_kind eq "port"} {
        set root [[$block findBTerm $root] getNet]
    } else {
        set root [[[$block findInst $root] findITerm GCLK] getNet]
    }
    if {![dict exists $choices_of $root]} {
        dict set choices_of $root [leaf_choices $root CLK]
        if {![llength [dict get $choices_of $root]]} { error "eco: the clock of [$inst getName] has no tree below [$root getName]" }
    }
    set choices [lmap choice [dict get $choices_of $root] { lreplace $choice 3 3 0 }]
    set leaf [nearest_leaf [dict get $aim $inst] $choices $loads $::env(ECO_LEAF_LOADS)]
    dict set loads $leaf [expr {[dict_get $loads $leaf] + 1}]
    [$inst findITerm CLK] connect $leaf
    lappend unwired [$leaf getName]
    foreach choice $choices {
        if {[lindex $choice 0] ne $leaf} continue
        lassign $choice leaf u v
        lassign [dict get $aim $inst] x y
        set d [expr {hypot($x - $u, $y - $v)}]
        set reach $::env(ECO_LEAF_REACH)
        if {$d > $reach} { dict set aim $inst [list [expr {$u + ($x - $u) * $reach / $d}] [expr {$v + ($y - $v) * $reach / $d}]] }
    }
}
puts "eco: [llength $added] new registers on [dict size $loads] leaves of the clock trees"

# Put each new cell on free sites of the nearest window that stays under the limit with it, the new
# registers first and then the largest cells
proc distance {point key} {
    lassign $point x y
    lassign [window_box {*}$key] x0 y0 x1 y1
    expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}
}
row_occupancy
set order [lsort -real -decreasing -index 1 [lmap inst $fresh { list $inst [expr {[cell_area $inst] + 100 * ([lsearch -exact $added $inst] >= 0)}] }]]
foreach inst [lmap item $order { lindex $item 0 }] {
    set point [dict get $aim $inst]
    set area [cell_area $inst]
    set placed 0
    foreach key [lsort -real -index 1 [lmap key [dict keys $free] { list $key [distance $point $key] }]] {
        set key [lindex $key 0]
        if {[dict_get $used $key] + $area > $limit * [dict get $free $key]} continue
        if {[place_in_window $inst $key $point]} {
            dict set used $key [expr {[dict_get $used $key] + $area}]
            set placed 1
            break
        }
    }
    if {!$placed} { error "eco: no window has room for [$inst getName]" }
}

# Legalize with every base cell locked, which should move nothing, and check the windows
legalize_only $fresh
check_placement -verbose
lassign [densest_window $free [window_used_areas]] worst worst_at
puts [format "eco: densest window after placement %.1f%% at (%s)" [expr {100 * $worst}] $worst_at]
# A base whose densest window is over the limit already fails only where the new cells add to it
if {$worst > max($::env(LOGIC_DENSITY_LIMIT), $base_worst)} { error "eco: the new cells fill a window beyond the limit" }
set displacement 0.0
foreach inst $fresh {
    lassign [centre $inst] x y
    lassign [dict get $aim $inst] u v
    set displacement [expr {$displacement + hypot($x - $u, $y - $v)}]
}
puts [format "eco: new cells placed %.1f um from their aim on average" [expr {$displacement / max(1, [llength $fresh])}]]
set farthest 0.0
foreach inst $added {
    lassign [centre $inst] x y
    lassign [dict get $aim $inst] u v
    set farthest [expr {max($farthest, hypot($x - $u, $y - $v))}]
}
puts [format "eco: new registers placed %.1f um at most from where their leaf lets them" $farthest]

# Spread the new logic for its routes. The copied sequence ROM is a wide cone between few registers, and
# aimed at their middle it crowded the routes beyond repair. The placer moves the new cells from their
# places, registers aside, with every other cell held, and swells them where the global routes crowd.
set spread {}
foreach inst $fresh { dict set spread $inst 1 }
foreach inst $added { dict unset spread $inst }
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $spread $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -skip_initial_place -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY)
foreach inst $held { $inst setPlacementStatus PLACED }
legalize_only [dict keys $spread]
set relieved [relieve_windows [dict keys $spread] $limit $limit]
lassign [densest_window $free [window_used_areas]] worst worst_at
puts [format "eco: new cells spread for routes, %d moved out of full windows, densest window %.1f%% at (%s)" \
    [llength $relieved] [expr {100 * $worst}] $worst_at]
if {$worst > max($::env(LOGIC_DENSITY_LIMIT), $base_worst)} { error "eco: the spread cells fill a window beyond the limit" }

# Tie each new register's scan enable to the nearest leaf of the scan_en tree that has room
set scan_en [[$block findBTerm scan_en] getNet]
set choices [leaf_choices $scan_en SE]
set loads {}
foreach inst $added {
    set leaf [nearest_leaf [centre $inst] $choices $loads $::env(SCAN_EN_FANOUT)]
    dict set loads $leaf [expr {[dict_get $loads $leaf] + 1}]
    [$inst findITerm SE] connect $leaf
    lappend unwired [$leaf getName]
}
puts "eco: [llength $added] new registers on [dict size $loads] leaves of the scan_en tree"

# Clock domain of a scan flop: the port behind its clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set next [[$driver getInst] findITerm CLK]
        if {$next eq "NULL"} { set next [[$driver getInst] findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# A flop whose output feeds another flop's data as well as the chain, as a synchronizer's stage does,
# keeps its successor
proc keeps_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SI] ne "NULL"} { return 1 }
    }
    return 0
}

# Stitch each new register into its domain's chain right behind the nearest base flop of that domain
set neighbours {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [dict exists $is_new $inst] || [[$inst findITerm SI] getNet] eq "NULL"} continue
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    dict lappend neighbours [clock_port $inst] [list $inst {*}[centre $inst]]
}
foreach inst $added {
    set domain [clock_port $inst]
    if {![dict exists $neighbours $domain]} { error "eco: no chain on $domain for [$inst getName]" }
    lassign [centre $inst] x y
    set best ""
    set distance 1e9
    foreach candidate [dict get $neighbours $domain] {
        lassign $candidate other u v
        set d [expr {hypot($x - $u, $y - $v)}]
        if {$d < $distance && ![keeps_successor $other]} { set best $other; set distance $d }
    }
    set successors [scan_successors [[$best findITerm QN] getNet]]
    if {[llength $successors] != 1} { error "eco: [$best getName] has [llength $successors] scan successors" }
    set output [lindex [move_pins $successors [[$inst findITerm QN] getNet]] 0]
    [$inst findITerm SI] connect $output
    lappend unwired [$output getName] [[[$inst findITerm QN] getNet] getName]
    puts [format "eco: %s stitched behind %s on %s, %.1f um apart" [$inst getName] [$best getName] $domain $distance]
}

# Take the wires off the nets that changed here and those of the new cells
foreach inst $fresh {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend unwired [[$iterm getNet] getName] }
    }
}
puts "eco: wires taken off [unwire $unwired] nets"

write_db $dir/$::env(DESIGN_NAME).odb
