# cal_tracker SRAM clock gate enable timing

define_corners $::env(GATE_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set libs [expr {$::env(GATE_CORNER) eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] { read_liberty -corner $::env(GATE_CORNER) $lib }
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
source $::env(SKEW_SCHEDULE)
set mode [file rootname [file tail $::env(GATE_SDC)]]

# Find the group of each SRAM clock pin's gate
proc group_of {name} {
    foreach group $::skew_schedule {
        lassign $group group_name clock patterns
        foreach pattern $patterns { if {[string match $pattern $name]} { return $group_name } }
    }
    return ""
}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} { error "gate_enable: $name has no clock gate" }
        dict lappend gates [group_of $name] [$driver getName]
    }
}

# Report the worst setup and hold slack at the gates' enables, group by group
set failed 0
dict for {group names} $gates {
    foreach side {max min} check {setup hold} {
        set worst ""
        set where ""
        foreach name $names {
            set slack [get_property [get_pins $name/ENA] slack_$side]
            if {$slack eq "" || abs($slack) > 1e20} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack; set where $name }
        }
        if {$worst eq ""} {
            puts "gate_enable: FAIL $mode $::env(GATE_CORNER) $group $check: no gate enable of [llength $names] is timed"
            incr failed
            continue
        }
        set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        if {$worst < 0} { incr failed }
        puts [format "gate_enable: %s %s %s %-14s %-5s %7.1f ps over %d gates, worst at %s" $verdict $mode $::env(GATE_CORNER) \
            $group $check $worst [llength $names] [string map {\\ {}} $where]]
    }
}
if {$failed} { error "gate_enable: $failed groups fail or are untimed" }
