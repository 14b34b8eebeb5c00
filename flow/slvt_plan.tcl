# cal_tracker SLVT by unit and class

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
source flow/path_classes.tcl
set block [ord::get_db_block]
set corner [sta::cmd_corner]
proc dict_get {dictionary key} { expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0} }

# Group each SLVT cell by the unit of the register that its worst setup path ends at, and by that
# path's class
set groups {}
set leakage {}
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [regexp {^(FILLER|TAPCELL)} $master]} continue
    incr total
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [get_pins $name/[[$iterm getMTerm] getName]]; break }
    }
    set unit unconstrained
    set class -
    if {$output ne ""} {
        set ends [find_timing_paths -through $output -path_delay max -group_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set pins [lreverse [[$end path] pins]]
            set class [path_class [lindex $pins 0] [lindex $pins end]]
            set unit [lindex [split [get_full_name [[lindex $pins end] instance]] .] 0]
            if {![string match u_* $unit]} { set unit top }
        }
    }
    set key [list $unit $class]
    dict lappend groups $key $name
    dict set leakage $key [expr {[dict_get $leakage $key] + [lindex [sta::instance_power [sta::find_instance $name] $corner] 2]}]
}

# Measure the setup that each group buys, by giving its cells their LVT twins and back
proc swap_to {names flavour} {
    foreach name $names {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        replace_cell $name [regsub {_(SL|L)$} [$master getName] "_$flavour"]
    }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
}
set channel [open $::env(SLVT_REPORT) w]
puts $channel [format "SLVT cells %d of %d (%.2f%%), worst setup %.1f ps, %s" $total $cells [expr {100.0 * $total / $cells}] $worst \
    [file rootname [file tail $::env(CLASS_SDC)]]]
puts $channel [format "%-16s %-16s %6s %12s %14s" unit class cells "leakage uW" "setup as LVT"]
set everything {}
foreach key [lsort [dict keys $groups]] {
    set names [dict get $groups $key]
    lappend everything {*}$names
    swap_to $names L
    set without [sta::time_sta_ui [sta::worst_slack_cmd max]]
    swap_to $names SL
    puts $channel [format "%-16s %-16s %6d %12.2f %11.1f ps" {*}$key [llength $names] [expr {1e6 * [dict get $leakage $key]}] $without]
}
swap_to $everything L
set without [sta::time_sta_ui [sta::worst_slack_cmd max]]
set all_leakage [expr {1e6 * [tcl::mathop::+ 0.0 {*}[dict values $leakage]]}]
swap_to $everything SL
puts $channel [format "%-16s %-16s %6d %12.2f %11.1f ps" all - $total $all_leakage $without]
close $channel
puts [format "slvt_plan: %d SLVT cells, %.2f uW of leakage at the slow corner, worst setup %.1f ps, %.1f ps with LVT twins" \
    $total $all_leakage $worst $without]
