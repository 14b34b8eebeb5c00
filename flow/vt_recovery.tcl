# cal_tracker SLVT recovery

# Worst setup slack (ps) of the paths through a cell, at its outputs
proc cell_setup_slack {inst} {
    set slack 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

# Repairs may take SLVT wherever a path misses; this gives it back. Each SLVT cell, those with the most
# slack first, takes its LVT twin, which has the same footprint and pins, so no wire changes; the swap
# stands where the worst setup path through the cell keeps the margin (ps), and is undone otherwise.
# Needs flow/windows.tcl and a timed design. Returns the swapped cells.
proc recover_slvt {margin} {
    global block
    set db [ord::get_db]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(.*)_SL$} [[$inst getMaster] getName] -> stem]} continue
        if {[$db findMaster ${stem}_L] ne "NULL"} { lappend cells $inst }
    }
    set swapped {}
    foreach inst [order_by_slack $cells] {
        set master [[$inst getMaster] getName]
        regexp {^(.*)_SL$} $master -> stem
        replace_cell [$inst getName] ${stem}_L
        if {[cell_setup_slack $inst] < $margin} {
            replace_cell [$inst getName] $master
        } else {
            lappend swapped $inst
        }
    }
    puts [format "slvt: %d of %d SLVT cells took their LVT twins with %.0f ps of setup kept, %d stay SLVT" \
        [llength $swapped] [llength $cells] $margin [expr {[llength $cells] - [llength $swapped]}]]
    return $swapped
}
