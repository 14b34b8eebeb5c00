# cal_tracker functional ECO, repair before routing

source flow/corners.tcl
read_db $::env(ECO_SPARES_DB)
source flow/functional_eco_common.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(PLACE_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]
set dir $::env(STAGE_DIR)

# The touched nets are those without wires. Every base cell is held, so that repair sizes only the new
# cells and buffers the touched nets, and no base cell moves.
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr open }
}
set places [base_places]
set base_worst [lindex [densest_window [window_free_areas] [window_used_areas]] 0]
set held [hold_base_cells]
set limit [expr {$::env(LOGIC_DENSITY_LIMIT) - $::env(ECO_DENSITY_MARGIN)}]
puts "eco: $open nets to route, [llength $held] base cells held"

proc report_slack {when} {
    foreach {check side} {setup max hold min} {
        foreach corner {slow fast} {
            lappend figures [format "%s %s %.1f ps" $check $corner [worst_slack -$side -corner $corner]]
        }
    }
    puts "eco: $when, [join $figures {, }]"
}

# Repair slew, capacitance and setup on the placement's estimate. Every net that keeps its wires is held
# too, since the estimate reads the base's own paths up to 30 ps worse than their routes, and on the 1 GHz
# layout repair buffered 145 of them in the correlator and cost 13 ps of routed setup slack.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set held_nets [lmap net [$block getNets] { expr {[$net getWire] eq "NULL" || [$net isDoNotTouch] ? [continue] : $net} }]
foreach net $held_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
report_slack "before repair, on the placement's estimate"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
estimate_parasitics -placement
report_slack "after repair"
release_cells $held
foreach net $held_nets { $net setDoNotTouch 0 }

# List the cells that repair added and the new cells that it resized
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "eco: repair added [llength $added] cells and resized [llength $resized] new cells"

# Legalize the added and new cells with every base cell locked, keep the windows under the limit, and
# list any base cell that moved for the frozen check
set moving [concat $added [lmap inst [$block getInsts] { expr {[is_base $inst] || [$inst isDoNotTouch] ? [continue] : $inst} }]]
legalize_only $moving
set relieved [relieve_windows $moving $limit $limit]
puts "eco: [llength $relieved] cells moved out of windows over [expr {round(100 * $limit)}]%"
check_placement -verbose
set channel [open $dir/moved.txt w]
foreach inst [moved_base_cells $places] {
    puts "eco: base cell [$inst getName] moved"
    puts $channel [$inst getName]
}
close $channel
set changed {}
foreach inst [concat $added $resized $relieved] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend changed [[$iterm getNet] getName] }
    }
}
puts "eco: wires taken off [unwire $changed] more nets"
lassign [densest_window [window_free_areas] [window_used_areas]] worst worst_at
puts [format "eco: densest window after repair %.1f%% at (%s)" [expr {100 * $worst}] $worst_at]
if {$worst > max($::env(LOGIC_DENSITY_LIMIT), $base_worst)} { error "eco: repair fills a window beyond the limit" }

write_db $dir/$::env(DESIGN_NAME).odb
