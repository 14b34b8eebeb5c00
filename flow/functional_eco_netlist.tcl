# cal_tracker functional ECO, netlist edits

source flow/corners.tcl
source flow/scan_swap.tcl
read_db $::env(ECO_BASE_DB)
source flow/functional_eco_common.tcl
set db [ord::get_db]
set dir $::env(STAGE_DIR)
set prefix $::env(ECO_PREFIX)

# Read the edits, one a line with fields parted by tabs
set channel [open $::env(ECO_EDITS)]
set edits [lmap line [split [read $channel] \n] { expr {$line eq "" ? [continue] : [split $line \t]} }]
close $channel

# Nets that a reference names: an existing net of the database, or a new one of the patch
proc reference_net {reference} {
    global block
    lassign [split $reference :] kind
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    set net [$block findNet $name]
    if {$kind eq "db"} {
        if {$net eq "NULL"} { error "eco: the database has no net $name" }
        return $net
    }
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Mark the cells of release 1.1
foreach inst [$block getInsts] { odb::dbBoolProperty_create $inst eco_base 1 }

set touched {}
set loose {}

# Copy the patched gates
set cells 0
foreach edit $edits {
    if {[lindex $edit 0] ne "cell"} continue
    lassign $edit kind name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name for $name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $edit 3 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin reference
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    incr cells
}
puts "eco: $cells gates copied from the patched netlist"

# Add the new registers as scan flops. Each keeps its clock's source in a property, and the placement
# step hangs it on a leaf of that clock's tree; a connection to the root meanwhile would have the
# router route the root net again.
set added {}
foreach edit $edits {
    if {[lindex $edit 0] ne "register"} continue
    lassign $edit kind name master_name source
    set twin [scan_twin [$db findMaster $master_name]]
    if {$twin eq ""} { error "eco: $master_name of $name has no scan twin" }
    set inst [odb::dbInst_create $block $twin $name]
    foreach connection [lrange $edit 4 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin reference
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lassign [split $source :] root_kind root
    if {$root_kind eq "gate" && [$block findInst $root] eq "NULL"} { error "eco: no clock gate $root for $name" }
    odb::dbStringProperty_create $inst eco_clock $source
    lappend added [list $name [$twin getName] $source]
}
puts "eco: [llength $added] registers added as scan flops"

# Reconnect the changed ends
set moved 0
foreach edit $edits {
    switch [lindex $edit 0] {
        connect {
            lassign $edit kind name pin reference
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
        }
        output {
            lassign $edit kind name reference
            set iterm [$block findBTerm $name]
        }
        default continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set loose [$old getName] 1
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [reference_net $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
    incr moved
}
puts "eco: $moved pins and ports reconnected"

# Remove the registers that the patch drops, joining their chain around them
set removed {}
foreach edit $edits {
    if {[lindex $edit 0] ne "remove"} continue
    set name [lindex $edit 1]
    set inst [$block findInst $name]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach net [move_pins [scan_successors $output] $scan_in] {
            dict set loose [$net getName] 1
            dict set touched [$net getName] 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        dict set loose [$net getName] 1
        dict set touched [$net getName] 1
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] registers removed"

# Sweep the base cells that the edits leave without a load, on any of their outputs
proc unread {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] { if {[$other isInputSignal]} { return 0 } }
    }
    return 1
}
set swept {}
set pending [dict keys $loose]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
        if {[string match $prefix* [$inst getName]] || ![unread $inst]} continue
        foreach input [$inst getITerms] {
            set other [$input getNet]
            if {[$input isInputSignal] && $other ne "NULL"} {
                lappend pending [$other getName]
                dict set touched [$other getName] 1
            }
        }
        lappend swept [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $swept] base cells swept"

# Take the wires off every net whose pins changed; the routing step routes each net without wires
puts "eco: wires taken off [unwire [dict keys $touched]] nets"

# List the added and removed registers and the swept cells for the frozen check
foreach {file rows} [list added.txt $added removed.txt $removed swept.txt $swept] {
    set channel [open $dir/$file w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

write_db $dir/$::env(DESIGN_NAME).odb
