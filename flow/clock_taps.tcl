# cal_tracker SRAM clock taps

source flow/clock_arrival.tcl

# Mean arrival at the registers of a clock, clock gates and SRAMs left out
proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}

# Place of a pin in database units, the middle of its shapes on an SRAM
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate that drives an SRAM clock pin alone
proc sram_clock_gate {iterm} {
    set net [$iterm getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} { error "clock branch: $name is not connected" }
    set drivers {}
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend drivers [$other getInst] } }
    set gate [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "clock branch: $name is not driven by a clock gate of its own"
    }
    return $gate
}

# Clock input of a branch's leaf, a clock gate or a buffer
proc leaf_input {leaf} {
    if {[string match ICG* [[$leaf getMaster] getName]]} { return [$leaf findITerm CLK] }
    $leaf findITerm A
}

# Delay stages of an SRAM clock branch, from the leaf's clock input up to its cluster net
proc branch_stages {leaf} {
    set stages {}
    set net [[leaf_input $leaf] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match sram_delay_buffer_* [$driver getName]]} break
        lappend stages $driver
        set net [[$driver findITerm A] getNet]
    }
    return $stages
}

# Put a delay stage in front of a leaf, beside it, and return the nets that change
proc add_stage {leaf master} {
    global block
    set input [leaf_input $leaf]
    set net [$input getNet]
    set index [incr ::branch_index]
    set stage [odb::dbInst_create $block $master sram_delay_buffer_$index]
    set output [odb::dbNet_create $block sram_delay_$index]
    $output setSigType CLOCK
    $net setDoNotTouch 0
    $leaf setDoNotTouch 0
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $input disconnect
    $input connect $output
    lassign [$leaf getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    foreach object [list $net $output $leaf $stage] { $object setDoNotTouch 1 }
    list [$net getName] [$output getName]
}

# Take out the delay stage next to a leaf, and return the net that changes
proc remove_stage {leaf} {
    set stage [lindex [branch_stages $leaf] 0]
    set input [leaf_input $leaf]
    set output [$input getNet]
    set net [[$stage findITerm A] getNet]
    foreach object [list $net $output $leaf $stage] { $object setDoNotTouch 0 }
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input connect $net
    foreach object [list $net $leaf] { $object setDoNotTouch 1 }
    list [$net getName]
}

# Median delay of the branches' delay stages, or the given figure where there are none
proc stage_delay {leaves fallback} {
    set delays {}
    foreach leaf $leaves {
        foreach stage [branch_stages $leaf] {
            lappend delays [expr {[arrival [get_pins [$stage getName]/Y]] - [arrival [get_pins [$stage getName]/A]]}]
        }
    }
    if {![llength $delays]} { return $fallback }
    lindex [lsort -real $delays] [expr {[llength $delays] / 2}]
}

# Add or take out delay stages on each branch that misses its target by more than the tolerance.
# Targets and leaves are dicts by SRAM clock pin; the nets that change are returned.
proc tune_stages {targets leaves tolerance master fallback} {
    set delay [stage_delay [dict values $leaves] $fallback]
    set nets {}
    dict for {name target} $targets {
        set leaf [dict get $leaves $name]
        set error [expr {[arrival [get_pins $name]] - $target}]
        set stages [llength [branch_stages $leaf]]
        set count [expr {max(1, round(abs($error) / $delay))}]
        if {abs($error) <= $tolerance || abs($error) < 0.6 * $delay} {
            continue
        } elseif {$error < 0} {
            for {set i 0} {$i < $count} {incr i} { lappend nets {*}[add_stage $leaf $master] }
            set action "$count stages added"
        } elseif {$stages > 0} {
            set count [expr {min($count, $stages)}]
            for {set i 0} {$i < $count} {incr i} { lappend nets {*}[remove_stage $leaf] }
            set action "$count stages taken out"
        } else {
            set action "late with no stage to take out"
        }
        puts [format "clock branch: %-44s %+6.1f ps off, stage %.1f ps, %s" $name $error $delay $action]
    }
    lsort -unique $nets
}

# Size each leaf for the arrival nearest its target, and return the leaves that changed
proc size_leaves {targets leaves sizes} {
    set errors {}
    set original {}
    dict for {name leaf} $leaves {
        $leaf setDoNotTouch 0
        dict set original $name [[$leaf getMaster] getName]
    }
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        dict for {name leaf} $leaves { $leaf swapMaster $master }
        estimate_wires
        dict for {name target} $targets { dict set errors $name $size [expr {abs([arrival [get_pins $name]] - $target)}] }
    }
    set changed {}
    dict for {name leaf} $leaves {
        set best [lindex [lsort -real -stride 2 -index 1 [dict get $errors $name]] 0]
        $leaf swapMaster [[ord::get_db] findMaster $best]
        $leaf setDoNotTouch 1
        if {$best ne [dict get $original $name]} { lappend changed $leaf }
    }
    estimate_wires
    return $changed
}

# Read the schedule and find each SRAM clock pin's group
source $::env(SKEW_SCHEDULE)
proc schedule_group {name} {
    foreach group $::skew_schedule {
        lassign $group group_name clock patterns offset status
        if {$status ne "built"} continue
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group } }
    }
    return ""
}
