# cal_tracker scan flops

# Return the scan twin of a flop master, or an empty string where the kit has none
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} { return "" }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# Replace every flop that has a twin, keeping its name, nets and place, with scan enable on scan_en.
# The kit's scan flops have only QN, like the flops they replace, so the stored value keeps its polarity.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {[regexp {^(DFF|ASYNC|SDF)} [$master getName]] && ![string match SDF* [$master getName]]} {
                lappend plain "[$inst getName] ([$master getName])"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_en
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation $x $y
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, [llength $plain] left without scan"
    foreach line $plain { puts "scan:   $line" }
}
