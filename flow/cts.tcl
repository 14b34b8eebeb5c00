# cal_tracker clock trees

source flow/corners.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(REPAIR_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)
source flow/clock_taps.tcl

# Estimate clock wires as M5, where the tree runs, and not with the platform's figure for thin layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Free scan_en, as in placement, so that the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]

# Take the SRAM clock gates off the clock ports, so that the tree builder balances the registers alone.
# Each gate drives one SRAM clock pin and is hung on the built tree below, so that its pin meets its
# scheduled arrival.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate [sram_clock_gate $iterm]
        set clock_pin [$gate findITerm CLK]
        lappend macro_pins [list $iterm [lindex [[$clock_pin getNet] getBTerms] 0] $gate]
        $clock_pin disconnect
    }
}
puts "cts: [llength $macro_pins] SRAM clock gates held back from the tree builder"

# Build one tree a clock
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)

# Time against the built tree from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Hang the SRAM clock gates of each clock on an early branch of their own, split off at the port ahead of the
# register tree: a trunk buffer at the port, a cluster buffer amid each group of pins, and each pin's own clock
# gate beside it as the leaf. Delay stages in front of the gate then bring each pin to its scheduled arrival,
# since taps on the register tree's nets could not make the far capture macros early enough.
proc estimate_wires {} { estimate_parasitics -placement }
proc new_buffer {name net_name master input x y} {
    global block micron
    set core [$block getCoreArea]
    set x [expr {min(max(round($x), [$core xMin] + $micron), [$core xMax] - $micron)}]
    set y [expr {min(max(round($y), [$core yMin] + $micron), [$core yMax] - $micron)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set ::branch_index 0
set leaves {}
set targets {}
set radius [expr {$::env(CTS_SRAM_CLUSTER_RADIUS) * $micron}]
foreach clock {clk_core clk_sample} {
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set trunk [new_buffer sram_trunk_buffer_$clock sram_trunk_$clock $::env(CTS_ROOT_BUFFER) [$port getNet] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set trunk_net [[$trunk findITerm Y] getNet]

    # Group the pins that lie within the cluster radius of a group's first pin
    set clusters {}
    foreach entry $macro_pins {
        lassign $entry iterm pin_port gate
        if {[$pin_port getName] ne $clock} continue
        lassign [pin_place $iterm] x y
        set joined 0
        for {set k 0} {$k < [llength $clusters]} {incr k} {
            lassign [lindex $clusters $k 0] x0 y0
            if {abs($x - $x0) + abs($y - $y0) <= $radius} {
                lset clusters $k [concat [lindex $clusters $k] [list [list $x $y $iterm $gate]]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend clusters [list [list $x $y] [list $x $y $iterm $gate]] }
    }

    # Put a cluster buffer amid each group, and move each pin's gate 2 um off its macro edge
    set k 0
    foreach cluster $clusters {
        set members [lrange $cluster 1 end]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
        set buffer [new_buffer sram_cluster_buffer_${clock}_$k sram_cluster_${clock}_$k $::env(CTS_ROOT_BUFFER) $trunk_net $x $y]
        puts [format "cts: %s SRAM cluster %d, %d pins, buffer at %.1f %.1f um" $clock $k [llength $members] \
            [expr {$x / $micron}] [expr {$y / $micron}]]
        foreach member $members {
            lassign $member x y iterm gate
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set edge [[$iterm getInst] getBBox]
            set side [expr {abs($x - [$edge xMin]) < abs($x - [$edge xMax]) ? -1 : 1}]
            [$gate findITerm CLK] connect [[$buffer findITerm Y] getNet]
            $gate setLocation [expr {round($x + 2 * $micron * $side)}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
            dict set leaves $name $gate
        }
        incr k
    }
}
foreach inst [$block getInsts] {
    if {[string match sram_* [$inst getName]] || $inst in [dict values $leaves]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 } }
    }
}
estimate_wires

# Set the targets from the registers' mean arrival and the schedule
proc set_targets {} {
    global leaves targets mean
    set mean {}
    foreach clock {clk_core clk_sample clk_ring} {
        dict set mean $clock [mean_register_arrival $clock]
        puts [format "cts: %s mean register arrival %.1f ps" $clock [dict get $mean $clock]]
    }
    set targets {}
    dict for {name leaf} $leaves {
        set group [schedule_group $name]
        if {$group eq ""} { error "cts: $name is in no built group of the schedule" }
        dict set targets $name [expr {[dict get $mean [lindex $group 1]] + [lindex $group 3]}]
    }
}
set_targets

# Start the register tree of a clock later, by delay stages between its port and its root, where the SRAM branch
# with its fastest gates still arrives after its target. One stage more leaves room to tune the branch later.
set stage [[ord::get_db] findMaster $::env(CTS_DELAY_STAGE)]
set fastest [[ord::get_db] findMaster [lindex $::env(CTS_SRAM_GATE_SIZES) end]]
set instantiated {}
dict for {name leaf} $leaves {
    dict set instantiated $name [$leaf getMaster]
    $leaf setDoNotTouch 0
    $leaf swapMaster $fastest
}
estimate_wires
set excess {}
dict for {name target} $targets {
    set clock [lindex [schedule_group $name] 1]
    set late [expr {[arrival [get_pins $name]] - $target}]
    if {![dict exists $excess $clock] || $late > [dict get $excess $clock]} { dict set excess $clock $late }
}
dict for {name leaf} $leaves {
    $leaf swapMaster [dict get $instantiated $name]
    $leaf setDoNotTouch 1
}
dict for {clock late} $excess {
    if {$late <= 0} continue
    set count [expr {int(ceil($late / $::env(CTS_STAGE_DELAY))) + 1}]
    set port_net [[$block findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match sram_* [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set net $port_net
    for {set k 0} {$k < $count} {incr k} {
        set buffer [new_buffer clock_root_delay_buffer_${clock}_$k clock_root_delay_${clock}_$k $::env(CTS_DELAY_STAGE) $net $x $y]
        $buffer setDoNotTouch 1
        set net [[$buffer findITerm Y] getNet]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst [$block getInsts] {
        if {[string match clock_root_delay_buffer_${clock}_* [$inst getName]]} { [[$inst findITerm Y] getNet] setDoNotTouch 1 }
    }
    puts [format "cts: %s SRAM branch %.1f ps late at best, %d delay stages ahead of the register tree" $clock $late $count]
}
estimate_wires
set_targets

# Add or take out delay stages until every pin is within a stage of its target, then size the leaves
for {set round 1} {$round <= $::env(CTS_BRANCH_ROUNDS)} {incr round} {
    set nets [tune_stages $targets $leaves $::env(CTS_TAP_TOLERANCE) $stage $::env(CTS_STAGE_DELAY)]
    estimate_wires
    if {![llength $nets]} break
}
size_leaves $targets $leaves $::env(CTS_SRAM_GATE_SIZES)
detailed_placement
estimate_wires
dict for {name leaf} $leaves {
    puts [format "cts: %-44s target %6.1f ps, arrival %6.1f ps, %d stages, %s" $name [dict get $targets $name] \
        [arrival [get_pins $name]] [llength [branch_stages $leaf]] [[$leaf getMaster] getName]]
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
