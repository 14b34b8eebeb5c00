# cal_tracker clock trees

source flow/corners.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(SYNTH_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)

# Estimate clock wires as M5, where the tree runs, and not with the platform's figure for thin layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Free scan_en, as in placement, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]

# Take the SRAM clock pins off the clock ports, so that the tree builder balances the registers alone.
# They are hung on the built tree below, each at its scheduled arrival.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_pins [list $iterm [lindex [$net getBTerms] 0]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] SRAM clock pins held back from the tree builder"

# Build one tree a clock
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)

# Time against the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source flow/clock_taps.tcl


# Measure the mean register arrival of each clock
set mean {}
foreach clock {clk_core clk_sample clk_ring} {
    dict set mean $clock [mean_register_arrival $clock]
    puts [format "cts: %s mean register arrival %.1f ps" $clock [dict get $mean $clock]]
}

# Give the SRAM taps of each clock a trunk buffer beside the clock pin, and keep them off the port's own net.
# Tapped straight from the port, the early taps' long wires slowed the port's edge past the slew limit.
set core [$block getCoreArea]
set trunk_nets {}
foreach clock {clk_core clk_sample} {
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $micron), [$core xMax] - $micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $micron), [$core yMax] - $micron)}]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_trunk_buffer_$clock]
    set net [odb::dbNet_create $block sram_trunk_$clock]
    $net setSigType CLOCK
    [$trunk findITerm A] connect [$port getNet]
    [$trunk findITerm Y] connect $net
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    dict set trunk_nets $clock $trunk
}
detailed_placement
estimate_parasitics -placement

# Hang each SRAM clock pin on its own buffer, tapped from the tree at the net that meets its target
set taps {}
set index 0
foreach entry $macro_pins {
    lassign $entry iterm port
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set clock [$port getName]
    set group [schedule_group $name]
    set offset [expr {$group eq "" ? 0 : [lindex $group 3]}]
    set target [expr {[dict get $mean $clock] + $offset}]
    if {![dict exists $taps nets $clock]} { dict set taps nets $clock [lrange [tree_nets $port] 1 end] }
    lassign [pin_place $iterm] x y
    set net [pick_tap [dict get $taps nets $clock] $x $y $target $::env(CTS_TAP_DELAY) $::env(CTS_TAP_WIRE_DELAY)]
    $iterm connect $net

    # Place the buffer 2 um off the SRAM's pin edge, in the channel
    set box [[$iterm getInst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set location [list [expr {$x / double($micron) + 2.0 * $side}] [expr {$y / double($micron)}]]
    set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $name] \
        -location $location -buffer_name sram_clock_$index -net_name sram_clock_$index]
    dict set taps pins $name [list $clock $target [get_full_name $buffer]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Move each tap until the SRAM pin arrives within a few ps of its target, and keep the best tap found
set best {}
for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    dict for {name entry} [dict get $taps pins] {
        lassign $entry clock target buffer
        set input [[$block findInst $buffer] findITerm A]
        set error [expr {[arrival [get_pins $name]] - $target}]
        if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 0])} {
            dict set best $name [list $error [$input getNet]]
        }
        if {abs($error) <= $::env(CTS_TAP_TOLERANCE)} continue
        set delay [expr {[arrival [get_pins $name]] - [arrival [get_pins $buffer/A]]}]
        lassign [pin_place $input] x y
        set net [pick_tap [dict get $taps nets $clock] $x $y $target $delay $::env(CTS_TAP_WIRE_DELAY)]
        puts [format "cts: round %d, %s %+.1f ps off, buffer %.1f ps, tap %s" $round $name $error $delay [$net getName]]
        if {[$net getName] eq [[$input getNet] getName]} continue
        $input disconnect
        $input connect $net
        incr moved
    }
    estimate_parasitics -placement
    if {!$moved} break
}
dict for {name entry} [dict get $taps pins] {
    set error [expr {[arrival [get_pins $name]] - [lindex $entry 1]}]
    lassign [dict get $best $name] best_error net
    if {abs($error) <= abs($best_error)} continue
    set input [[$block findInst [lindex $entry 2]] findITerm A]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement

# Size each SRAM clock buffer for the arrival nearest its target, since the taps come in coarse steps
set errors {}
foreach size $::env(CTS_SRAM_BUFFER_SIZES) {
    set master [[ord::get_db] findMaster $size]
    dict for {name entry} [dict get $taps pins] { [$block findInst [lindex $entry 2]] swapMaster $master }
    estimate_parasitics -placement
    dict for {name entry} [dict get $taps pins] {
        dict set errors $name $size [expr {abs([arrival [get_pins $name]] - [lindex $entry 1])}]
    }
}
dict for {name entry} [dict get $taps pins] {
    set ranked [lsort -real -stride 2 -index 1 [dict get $errors $name]]
    [$block findInst [lindex $entry 2]] swapMaster [[ord::get_db] findMaster [lindex $ranked 0]]
}
detailed_placement
estimate_parasitics -placement

# Take off a trunk buffer that no tap uses
set trunks {}
dict for {clock trunk} $trunk_nets {
    set net [[$trunk findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
        lappend trunks [$trunk getName]
        continue
    }
    odb::dbInst_destroy $trunk
    odb::dbNet_destroy $net
    puts "cts: no SRAM tap of $clock uses its trunk buffer"
}
estimate_parasitics -placement

# Keep the SRAM clock buffers as they stand through repair
foreach trunk $trunks {
    set_dont_touch [get_cells $trunk]
    set_dont_touch [get_nets -of_objects [get_pins $trunk/Y]]
}
dict for {name entry} [dict get $taps pins] {
    set buffer [lindex $entry 2]
    set_dont_touch [get_cells $buffer]
    set_dont_touch [get_nets -of_objects [get_pins $buffer/Y]]
    puts [format "cts: %-44s target %6.1f ps, arrival %6.1f ps" $name [lindex $entry 1] [arrival [get_pins $name]]]
}

# Repair setup, then hold at both corners with a margin
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the trees, timing and area
estimate_parasitics -placement
report_clock_latency -corner slow > $dir/clock_latency.txt
report_clock_skew -corner slow >> $dir/clock_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow > $dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast > $dir/hold_paths.txt
puts "cts: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "cts: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_design_area

# Save the design with its trees
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
