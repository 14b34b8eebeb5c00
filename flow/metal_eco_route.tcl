# cal_tracker metal-only ECO, routing of the changed nets

source flow/corners.tcl
read_db $::env(METAL_ECO_EDIT_DB)
set block [ord::get_db_block]
source flow/functional_eco_clock_wires.tcl
set dir $::env(STAGE_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Read the changed nets with their new pins, and the base wires that each keeps
set channel [open $::env(METAL_ECO_NETS)]
set names {}
set gained {}
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    lappend names [lindex $fields 0]
    dict set gained [lindex $fields 0] [lindex $fields 6]
}
close $channel
set changed [lmap name $names { $block findNet $name }]
if {"NULL" in $changed} { error "metal eco: a changed net is missing from the database" }
lassign [read_def_nets $::env(METAL_ECO_KEPT) $names] - kept

# Give each changed net the base wires that still serve it, and nothing else
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[dict exists $kept [$net getName]]} { encode_def_wiring $net [dict get $kept [$net getName]] }
}
puts "metal eco: [dict size $kept] of [llength $changed] changed nets keep base wires"

# Keep the new wires on the change's layers. A net that keeps base wire above them is left to the signal
# layers, because a net given a range below its wires is routed anew and would lose them; the blockages
# below keep its new wires down.
set top [[[ord::get_db_tech] findLayer [lindex [split $::env(METAL_ECO_LAYERS) -] 1]] getRoutingLevel]
set bounded {}
foreach net $changed {
    set above 0
    if {[$net getWire] ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top} { set above 1 }
        }
    }
    if {$above} {
        puts "metal eco: [$net getName] keeps base wire above $::env(METAL_ECO_LAYERS)"
    } else {
        lappend bounded $net
    }
}
if {[llength $bounded]} { set_net_routing -layers $::env(METAL_ECO_LAYERS) $bounded }

# Block the layers whose masks stay, but around the base wire that changed nets keep there, because the
# router takes a net's layer range as a wish and still reaches above it (an M6 stretch on a new net)
set blockages {}
set channel [open $::env(METAL_ECO_BLOCKAGES)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] layer x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer]
    set blockage [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    if {[$layer getType] eq "ROUTING"} { $blockage setEffectiveWidth [$layer getWidth] }
    lappend blockages $blockage
}
close $channel
puts "metal eco: [llength $blockages] blockages on $::env(METAL_ECO_BLOCKED)"

# Route the new branches globally. The global router follows only the nets whose pins change in its
# incremental session, so each new pin is taken off and put back. It takes off the wire that it finds
# at a pin so touched, which is why the pins that the base wires reach are left alone.
global_route -start_incremental
foreach net $changed {
    foreach pin [dict get $gained [$net getName]] {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Guard strips beside the clock wires, by net
set guards {}
set channel [open $::env(METAL_ECO_GUARDS)]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    dict lappend guards $name [list $layer $x0 $y0 $x1 $y1]
}
close $channel

# Hold every other net as special shapes, which the router routes around and never moves, and give the
# clock nets their guard strips
set tech [ord::get_db_tech]
set routed {}
foreach net $changed { dict set routed $net 1 }
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set strips 0
foreach net [$block getNets] {
    if {[dict exists $routed $net] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    if {[dict exists $guards [$net getName]]} {
        foreach strip [dict get $guards [$net getName]] {
            lassign $strip layer x0 y0 x1 y1
            odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
            incr strips
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "metal eco: [llength $held] nets held, $strips guard strips beside the clock wires"

# Route. The router's last check counts the guard strips and the held shapes among themselves, so its
# report holds markers that go with them; the check after release gives the layout's own.
set start [clock seconds]
detailed_route -output_drc $dir/drc_held.rpt -verbose 1 -no_timing
puts "metal eco: detailed route took [expr {[clock seconds] - $start}] s"
release_wires $held
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# Count the router's markers on the whole layout, with every net as drawn
set start [clock seconds]
detailed_route -check_only -output_drc $dir/drc.rpt -verbose 1 -no_timing
set channel [open $dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "metal eco: $markers router markers on the layout, checked in [expr {[clock seconds] - $start}] s"
puts "metal eco: [check_antennas -report_file $dir/antenna.rpt] antenna violations"

write_db $dir/$::env(DESIGN_NAME).odb
write_def $dir/$::env(DESIGN_NAME).def
