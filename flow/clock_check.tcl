# cal_tracker clock tree check

define_corners slow
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)

# Read sign-off's parasitics when CHECK_SPEF names them, else extract the wires here
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source flow/extract.tcl
    extract_for_timing [file rootname $::env(CHECK_REPORT)].spef
}

# Read the constraints once the wires are extracted, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/clock_arrival.tcl
source $::env(SKEW_SCHEDULE)

# Limits, ps
set insertion_limit 350
set skew_limit 80
set offset_limit 150
set plan_tolerance 20
set port_register_limit 30

set passed 0
set failed 0
proc check {ok text} {
    global passed failed
    if {$ok} { incr passed; puts "clock: PASS $text" } else { incr failed; puts "clock: FAIL $text" }
}

# Find the schedule group of a clock pin
proc scheduled_group {name} {
    foreach group $::skew_schedule {
        lassign $group group_name clock patterns offset status
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group } }
    }
    return ""
}

# Find the clock pins of the registers that the data ports reach through buffers and logic, a few cells deep
proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match -nocase {cap_*} [$bterm getName]] && ![regexp {^(corr_|ring_|scan_in|scan_out)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set inward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [list $net 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            if {[dict exists $seen [$net getName]] || $depth > 6} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
                    dict set found "[$inst getName]/CLK" 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$inward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL"} { lappend queue [list [$other getNet] [expr {$depth + 1}]] }
                }
            }
        }
    }
    lmap name [dict keys $found] { string map {\\ {}} $name }
}

# Measure every register and SRAM clock pin of each clock, clock gates left out
set arrivals {}
foreach clock {clk_core clk_sample clk_ring} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        dict set arrivals $clock [get_full_name $pin] $time
    }
}

# Measure the SRAM clock pins of the schedule by name, since the register query lists an SRAM under one clock
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk wclk rclk}} continue
        set name "[string map {\\ {}} [$inst getName]]/$pin_name"
        set group [scheduled_group $name]
        if {$group eq ""} continue
        set time [arrival [get_pins "[$inst getName]/$pin_name"]]
        if {$time ne ""} { dict set arrivals [lindex $group 1] $name $time }
    }
}

# Sort the pins into scheduled ones and the rest
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-16s %-10s %-52s %8s %8s %8s  %s" group clock pin planned arrival offset status]
dict for {clock pins} $arrivals {
    set plain {}
    set scheduled {}
    dict for {name time} $pins {
        set group [scheduled_group $name]
        if {$group ne "" && [lindex $group 4] eq "built"} {
            dict set scheduled $name [list $time $group]
        } else {
            dict set plain $name $time
        }
    }
    set times [dict values $plain]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set skew [expr {[tcl::mathfunc::max {*}$times] - $earliest}]
    puts [format "clock: %s, %d registers, mean arrival %.1f ps, %.1f to %.1f ps" $clock [llength $times] $mean \
        $earliest [tcl::mathfunc::max {*}$times]]
    puts $report [format "%-16s %-10s %-52s %8s %8.1f %8s  %s" mean $clock "[llength $times] unscheduled sinks" "" $mean "" ""]

    # Check insertion and skew
    check [expr {$latest <= $insertion_limit}] [format "%s insertion %.1f ps, limit %d ps" $clock $latest $insertion_limit]
    check [expr {$skew <= $skew_limit}] [format "%s skew among unscheduled sinks %.1f ps, limit %d ps" $clock $skew $skew_limit]

    # Check each scheduled pin against its plan
    dict for {name entry} $scheduled {
        lassign $entry time group
        lassign $group group_name - - planned
        set offset [expr {$time - $mean}]
        set ok [expr {abs($offset) <= $offset_limit && abs($offset - $planned) <= $plan_tolerance}]
        check $ok [format "%s %s offset %+.1f ps, plan %+d ps" $group_name $name $offset $planned]
        puts $report [format "%-16s %-10s %-52s %8d %8.1f %+8.1f  %s" $group_name $clock $name $planned $time $offset \
            [expr {$ok ? "met" : "missed"}]]
    }

    # Check the registers on port paths against the mean
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach name [port_register_clock_pins] {
        if {![dict exists $plain $name]} continue
        incr count
        set gap [expr {abs([dict get $plain $name] - $mean)}]
        if {$gap > $worst} {
            set worst $gap
            set worst_pin $name
        }
    }
    check [expr {$worst <= $port_register_limit}] [format "%s %d port registers within %.1f ps of the mean (%s), limit %d ps" \
        $clock $count $worst $worst_pin $port_register_limit]
}

# List the groups that stay on the balanced tree
foreach group $::skew_schedule {
    lassign $group group_name clock patterns planned status
    if {$status eq "built"} continue
    puts $report [format "%-16s %-10s %-52s %8d %8s %8s  %s" $group_name $clock $patterns $planned "" "" $status]
}
close $report

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
