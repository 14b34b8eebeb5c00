# cal_tracker routing ECO

source flow/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(REPAIR_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)
source flow/clock_taps.tcl

# Time on the extracted wires, with the constraints read again on them and the scan enable free, as in
# the routed stage, so that hold repair covers the shift paths too
source flow/extract.tcl
proc time_routed_wires {} {
    global dir
    extract_for_timing $dir/eco.spef
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
}

# Route again the nets that the edits return, with every other cell locked in place around the legalization
proc reroute {edits} {
    global block dir
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
    global_route -start_incremental
    set names [uplevel 1 $edits]
    detailed_placement
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $dir/drc.rpt -verbose 1
}

# Nets on every pin of the given cells
proc cell_nets {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend names [$net getName] }
        }
    }
    return $names
}

# Find the clock gate of each SRAM clock pin, and the last delay stage's number
set leaves {}
set ::branch_index 0
foreach inst [$block getInsts] {
    if {[regexp {^sram_delay_buffer_([0-9]+)$} [$inst getName]]} {
        set ::branch_index [expr {max($::branch_index, [lindex [split [$inst getName] _] end])}]
    }
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        dict set leaves "[$inst getName]/[[$iterm getMTerm] getName]" [sram_clock_gate $iterm]
    }
}
puts "eco: [dict size $leaves] SRAM clock branches"

# Keep the extracted wires while the leaves are sized, since a size changes no route
proc estimate_wires {} {}

# Tune each SRAM clock branch that misses its scheduled arrival by more than the tolerance, with delay stages
# and the gate's size, and route the changed nets
set drc_report $::env(ROUTE_DRC)
set stage [[ord::get_db] findMaster $::env(CTS_DELAY_STAGE)]
for {set round 1} {$round <= $::env(ECO_TAP_ROUNDS)} {incr round} {
    time_routed_wires
    set mean {}
    foreach clock {clk_core clk_sample} { dict set mean $clock [mean_register_arrival $clock] }
    puts [format "eco: round %d, clk_core mean %.1f ps, clk_sample mean %.1f ps" $round [dict get $mean clk_core] [dict get $mean clk_sample]]
    set targets {}
    set missed {}
    dict for {name leaf} $leaves {
        set group [schedule_group $name]
        set target [expr {[dict get $mean [lindex $group 1]] + [lindex $group 3]}]
        set error [expr {[arrival [get_pins $name]] - $target}]
        puts [format "eco: %-44s %+6.1f ps off, %d stages" $name $error [llength [branch_stages $leaf]]]
        if {abs($error) <= $::env(ECO_TAP_TOLERANCE)} continue
        dict set targets $name $target
        dict set missed $name $leaf
    }
    if {![dict size $missed]} break
    reroute {
        set names [tune_stages $targets $missed $::env(CTS_TAP_TOLERANCE) $stage $::env(CTS_STAGE_DELAY)]
        set changed [size_leaves $targets $missed $::env(CTS_SRAM_GATE_SIZES)]
        foreach leaf $changed { $leaf setPlacementStatus PLACED }
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL"} { foreach iterm [$net getITerms] { lappend changed [$iterm getInst] } }
        }
        puts "eco: round $round changes [dict size $missed] branches"
        concat $names [cell_nets $changed]
    }
    set drc_report $dir/drc.rpt
}

# Measure the branches as they stand
time_routed_wires
foreach clock {clk_core clk_sample} { dict set mean $clock [mean_register_arrival $clock] }
dict for {name leaf} $leaves {
    set group [schedule_group $name]
    set target [expr {[dict get $mean [lindex $group 1]] + [lindex $group 3]}]
    puts [format "eco: %-44s target %6.1f ps, arrival %6.1f ps, %d stages, %s" $name $target [arrival [get_pins $name]] \
        [llength [branch_stages $leaf]] [[$leaf getMaster] getName]]
}

# Repair hold on the extracted wires after the clock edits, with the routed stage's margin, since a tuned
# branch moves the SRAM pins' arrivals against their data, and check setup after it
proc report_slack {when} {
    foreach {check side} {setup max hold min} {
        foreach corner {slow fast} {
            lappend figures [format "%s %s %.1f ps" $check $corner [worst_slack -$side -corner $corner]]
        }
    }
    puts "eco: $when, [join $figures {, }]"
}
time_routed_wires
report_slack "before hold repair"
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [[$inst getMaster] getName] }
reroute {
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::env(ECO_HOLD_TOOL_ARGS)
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [[$inst getMaster] getName]} { lappend changed $inst }
    }
    puts "eco: hold repair added or resized [llength $changed] cells"
    cell_nets $changed
}
set drc_report $dir/drc.rpt
time_routed_wires
report_slack "after hold repair"

# Spread the logic of windows that the routed repairs filled beyond the limit, less a margin for the
# spares' use, into windows nearby that stay at or below the room, the cells with the most setup slack
# first (mostly hold buffers on shift paths, which a longer wire only helps), and route their nets again
source flow/functional_eco_common.tcl
source flow/windows.tcl
global_route -start_incremental
set moved [relieve_logic_windows [expr {$::env(LOGIC_DENSITY_LIMIT) - $::env(ECO_DENSITY_MARGIN)}] \
    $::env(ECO_WINDOW_ROOM) $::env(RELIEVE_REACH) eco]
unwire [cell_nets $moved]
global_route -end_incremental
if {[llength $moved]} {
    detailed_route -output_drc $dir/drc.rpt -verbose 1
    set drc_report $dir/drc.rpt
}
time_routed_wires
report_slack "after spreading"

# Give SLVT back where the routed paths keep their margin without it
source flow/vt_recovery.tcl
recover_slvt $::env(SLVT_RECOVERY_MARGIN)
report_slack "after SLVT recovery"

# Collect the signal nets of the router's last markers
proc marker_nets {report} {
    global block
    set names {}
    set markers 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [[$block findNet $name] getSigType] eq "SIGNAL"} { lappend names $name }
        }
    }
    close $channel
    return [list $markers [lsort -unique $names]]
}

# Take the wires of those nets off and route them again, around the wires that stay
for {set round 1} {$round <= $::env(ECO_MARKER_ROUNDS)} {incr round} {
    lassign [marker_nets $drc_report] markers names
    puts "eco: $markers router markers on [llength $names] signal nets"
    if {!$markers} break
    reroute [list list {*}$names]
    set drc_report $dir/drc.rpt
}
if {$drc_report ne "$dir/drc.rpt"} { file copy -force $drc_report $dir/drc.rpt }
lassign [marker_nets $dir/drc.rpt] markers names
puts "eco: $markers router markers left"

# Save the mended design
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
