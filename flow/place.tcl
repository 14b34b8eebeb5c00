# cal_tracker placement

source flow/libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(PLACE_VT_BARRED)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Free scan_en, so that repair buffers it and the shift paths are timed too.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [current_design]

# Place for wire length first, to give the scan chains their order
global_placement -density $::env(PLACE_DENSITY)

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Find the flop that drives a net, through buffers and inverters
proc driving_flop {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL" || [[$inst getMaster] isSequential]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops by clock domain
set domain {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    dict set domain $inst $port
    lappend scan_flops $inst
}

# Find the flop of the same domain that alone reads a flop, through one buffer or inverter at most
proc next_stage {inst domain} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[$next findITerm SI] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        return [expr {[dict get $domain $next] eq [dict get $domain $inst] ? $next : ""}]
    }
    set output [$next findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
    set readers [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers] != 1} { return "" }
    set reader [lindex $readers 0]
    set next [$reader getInst]
    if {[$next findITerm SI] ne "NULL" && [[$reader getMTerm] getName] eq "D"
        && [dict get $domain $next] eq [dict get $domain $inst]} { return $next }
    return ""
}

# Find the first stages of synchronizers: a flop fed by another domain or by an asynchronous port,
# which feeds only the next stage
set async_ports $::env(ASYNC_INPUTS)
set first_stages {}
foreach inst $scan_flops {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    if {[string match port:* $source]} {
        if {[string range $source 5 end] ni $async_ports} continue
    } elseif {![dict exists $domain $source] || [dict get $domain $source] eq [dict get $domain $inst]} {
        continue
    }
    if {[next_stage $inst $domain] eq ""} continue
    lappend first_stages $inst
}

# Keep each synchronizer's stages together and in order, so that no chain ends on a first stage
set grouped {}
set units {}
foreach inst $first_stages {
    set unit [list $inst]
    set next [next_stage $inst $domain]
    while {$next ne "" && ![dict exists $grouped $next] && $next ni $unit && [llength $unit] < 4} {
        lappend unit $next
        set next [next_stage $next $domain]
    }
    foreach member $unit { dict set grouped $member 1 }
    lappend units $unit
}
puts "scan: [llength $first_stages] synchronizer first stages kept ahead of their later stages"
foreach inst $scan_flops {
    if {![dict exists $grouped $inst]} { lappend units [list $inst] }
}

# Order the units of a chain in a serpentine over bands of rows
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Share each domain's units among its chains in stripes from west to east, balanced by flops
set band [expr {round(4.32 * $micron)}]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    set members [lsearch -all -inline -index 0 [lmap unit $units { list [dict get $domain [lindex $unit 0]] $unit }] $clock]
    set members [lmap item $members { lindex $item 1 }]
    set by_x [lsort -integer -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getLocation] 0] - [lindex [[lindex $b 0] getLocation] 0]}
    }}} $members]
    set flops 0
    foreach unit $by_x { incr flops [llength $unit] }
    set per_chain [expr {double($flops) / $count}]
    set stripe {}
    set taken 0
    set index 0
    foreach unit $by_x {
        lappend stripe $unit
        incr taken [llength $unit]
        if {$taken >= ($index + 1) * $per_chain - 0.5 && $index < $count - 1} {
            lappend chains [list $clock [serpentine $stripe $band]]
            set stripe {}
            incr index
        }
    }
    lappend chains [list $clock [serpentine $stripe $band]]
}

# Stitch each chain from its scan_in port to its scan_out port
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
proc remove_if_unread {net} {
    set block [ord::get_db_block]
    if {[llength [$net getBTerms]]} return
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers]} return
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set inputs {}
    foreach driver $drivers {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_if_unread $input }
}
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-12s %7s  %s" chain clock flops "first / last"]
set index 0
foreach chain $chains {
    lassign $chain clock members
    set flops [concat {*}$members]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_if_unread $old
    }
    $scan_out connect $net
    puts $report [format "%-6d %-12s %7d  %s / %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "scan: chain $index on $clock, [llength $flops] flops"
    incr index
}
close $report

# Buffer every input at its pin, so that no port wire reaches logic directly
buffer_ports -inputs

# Place again for timing, with the chains in. A partial blockage keeps the configuration registers'
# column of the ring node below the core's density during this placement, because the trees and hold
# buffers add 10 to 15 points there afterwards.
lassign $::env(PLACE_SPARSE_REGION) x0 y0 x1 y1
set sparse [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
$sparse setMaxDensity $::env(PLACE_SPARSE_DENSITY)
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $sparse

# Buffer every output at its pin after the global placement, which then keeps its spread. An output
# driven from across the core otherwise ends in a long wire whose delay the timing model's tables
# cannot follow.
buffer_ports -outputs

# Repair slew, capacitance and fanout, then setup, and count the ends near or past the period by
# class before and after the setup repair
source flow/path_classes.tcl
estimate_parasitics -placement
repair_design
report_path_classes $::env(STAGE_DIR)/classes_before_repair.txt $::env(CLASS_SLACK_LIMIT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_path_classes $::env(STAGE_DIR)/classes.txt $::env(CLASS_SLACK_LIMIT)

# Legalize, and spread the repair's cells out of windows over the density limit. A window that finds no
# room under it nearby is then spread to just under the floorplan check's limit, into windows filled up to
# the first limit, because the logic between the west capture macros leaves no window near it with room.
detailed_placement
optimize_mirroring
source flow/functional_eco_common.tcl
source flow/windows.tcl
relieve_logic_windows $::env(PLACE_WINDOW_DENSITY) $::env(PLACE_WINDOW_ROOM) $::env(RELIEVE_REACH)
relieve_logic_windows [expr {$::env(LOGIC_DENSITY_LIMIT) - 0.01}] $::env(PLACE_WINDOW_DENSITY) $::env(RELIEVE_REACH)
check_placement -verbose

# Check the supplies, and the constraints with the test pins held as in the functional mode
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set dir $::env(STAGE_DIR)
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $dir/check_setup.txt
set channel [open $dir/check_setup.txt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    error "check: the constraints leave gaps, see $dir/check_setup.txt"
}
puts "check: every endpoint is constrained"
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "check: scan_en port net has $scan_en_loads loads after buffering"

# Report timing, area and layers at the slow corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.txt
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "place: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_design_area

# Save the placed design
write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
write_verilog $dir/$::env(DESIGN_NAME).v

# Route globally for the congestion figures only; the routes are not saved
global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt
