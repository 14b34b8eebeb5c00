# cal_tracker floorplan and scan check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
    puts [format "%-4s  %-34s %s" $word $name $detail]
}
proc um {value} { expr {$value / double($::micron)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc is_filler {master} { expr {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} }

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set halo $::env(MACRO_HALO)

# Utilization at the floorplan: cells and macros of the floorplan's DEF over the core
set channel [open $::env(FLOORPLAN_DEF)]
set text [read $channel]
close $channel
set area 0.0
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
foreach {line master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || [is_filler $cell]} continue
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set utilization [expr {$area / $core_area}]
# The outline was sized for CORE_UTILIZATION and is held; the netlist is held to UTILIZATION_TARGET on it
result "utilization at the floorplan" [expr {abs($utilization - $::env(UTILIZATION_TARGET)) <= 0.01}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within one point, outline sized for %.0f%%" [expr {100 * $utilization}] \
    $core_area [expr {100 * $::env(UTILIZATION_TARGET)}] [expr {100 * $::env(CORE_UTILIZATION)}]]

# Outline twice as wide as tall
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result "core aspect" [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.02}] [format "%.2f x %.2f um, %.3f:1" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

# Macros by kind
set feedback {}
set reference {}
set state {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {$master eq "fakeram7_64x256"} { lappend state $inst } \
    elseif {[string match $::env(FEEDBACK_MACROS) [$inst getName]]} { lappend feedback $inst } \
    else { lappend reference $inst }
}
result "macro count" [expr {[llength $feedback] == 4 && [llength $reference] == 4 && [llength $state] == 2}] \
    "[llength $feedback] feedback, [llength $reference] reference, [llength $state] state"

# Macros legal: inside the core, on the grid, apart from each other
set faults {}
set grid [expr {[[$db getTech] getManufacturingGrid]}]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} { lappend faults "[$inst getName] outside the core" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] off the grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] not fixed" }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { lappend faults "[$inst getName] overlaps [$other getName]" }
    }
}
result "macros legal" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lsort -unique $faults] "; "] : "inside the core, on the grid, fixed, apart"}]

# The side of a macro that carries its pins: west in R0, east when mirrored about the y axis
proc pin_side {inst} { expr {[$inst getOrient] in {MY R180} ? "east" : "west"} }
proc centre_x {inst} { lassign [box_um [$inst getBBox]] x0 y0 x1 y1; expr {($x0 + $x1) / 2} }
proc centre_y {inst} { lassign [box_um [$inst getBBox]] x0 y0 x1 y1; expr {($y0 + $y1) / 2} }

# Capture macros: feedback north, reference south, at the west end, in facing pairs around a channel
set faults {}
foreach row [list $feedback $reference] side {north south} {
    set sorted [lsort -real -command {apply {{a b} { expr {[centre_x $a] < [centre_x $b] ? -1 : 1} }}} $row]
    foreach inst $row {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$side eq "north" && $y1 < $core_y1 - 1.0} { lappend faults "[$inst getName] not on the north edge" }
        if {$side eq "south" && $y0 > $core_y0 + 1.0} { lappend faults "[$inst getName] not on the south edge" }
        if {$x1 > $core_x0 + 0.35 * ($core_x1 - $core_x0)} { lappend faults "[$inst getName] not at the west end" }
    }
    foreach {west east} [lsort -command {apply {{a b} { expr {[centre_x $a] < [centre_x $b] ? -1 : 1} }}} $row] {
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
            lappend faults "[$west getName] and [$east getName] do not face each other"
        }
        set gap [expr {[lindex [box_um [$east getBBox]] 0] - [lindex [box_um [$west getBBox]] 2]}]
        if {abs($gap - $::env(CAPTURE_CHANNEL)) > 0.5} { lappend faults [format "channel of %.2f um at [$west getName]" $gap] }
    }
}
result "capture macros and channels" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "two rows of two facing pairs"}]

# State macros: south edge of the east part, facing each other across their channel
set faults {}
lassign [lsort -command {apply {{a b} { expr {[centre_x $a] < [centre_x $b] ? -1 : 1} }}} $state] west east
foreach inst $state {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 > $core_y0 + 1.0} { lappend faults "[$inst getName] not on the south edge" }
    if {$x0 < $core_x0 + 0.5 * ($core_x1 - $core_x0)} { lappend faults "[$inst getName] not in the east part" }
}
if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} { lappend faults "state macros do not face each other" }
set gap [expr {[lindex [box_um [$east getBBox]] 0] - [lindex [box_um [$west getBBox]] 2]}]
if {abs($gap - $::env(STATE_CHANNEL)) > 0.5} { lappend faults [format "channel of %.2f um" $gap] }
result "state macros and channel" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : [format "facing across %.2f um" $gap]}]
set boundary [lindex [box_um [$west getBBox]] 0]

# Keep-outs: no cell within the halo of a macro, and none in the gaps behind the capture pairs
set faults 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} continue
    lappend cells $inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] u0 v0 u1 v1
        if {$x0 < $u1 + $halo - 1e-3 && $u0 - $halo + 1e-3 < $x1 && $y0 < $v1 + $halo - 1e-3 && $v0 - $halo + 1e-3 < $y1} { incr faults }
    }
}
set hard 0
foreach blockage [$block getBlockages] { if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { incr hard } }
result "keep-outs around macros" [expr {$faults == 0 && $hard >= 2}] "$faults cells inside a halo of $halo um, $hard hard blockages behind the capture pairs"

# Pins by side
proc port_box {bterm} {
    foreach pin [$bterm getBPins] { return [box_um [$pin getBBox]] }
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set band_low [tcl::mathfunc::max $core_y0 {*}[lmap inst $reference { lindex [box_um [$inst getBBox]] 3 }]]
set band_high [tcl::mathfunc::min $core_y1 {*}[lmap inst $feedback { lindex [box_um [$inst getBBox]] 1 }]]
set middle [expr {($die_x0 + $die_x1) / 2}]
set faults {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    lassign [port_box $bterm] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set west [expr {$x0 <= $die_x0 + 1e-3}]
    set east [expr {$x1 >= $die_x1 - 1e-3}]
    set north [expr {$y1 >= $die_y1 - 1e-3}]
    set south [expr {$y0 <= $die_y0 + 1e-3}]
    switch -glob $name {
        cap_* { set ok [expr {$west && $y > $band_low && $y < $band_high}] }
        corr_* { set ok [expr {$east && $y > ($die_y0 + $die_y1) / 2}] }
        ring_* { set ok [expr {$north && abs($x - $boundary) <= 15}] }
        clk_* { set ok [expr {$south && abs($x - $middle) <= 5}] }
        default { set ok $south }
    }
    if {!$ok} { lappend faults $name }
}
result "pin sides" [expr {![llength $faults]}] [expr {[llength $faults] ? "misplaced: [lrange $faults 0 7]" : "$signal_ports ports on their edges"}]

# Pins as the pin order file places them: each port on its side and layer, at its position, in the file's order
source flow/pin_order.tcl
set pin_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]
set tolerance 0.005
set faults {}
if {[catch {pin_order_read $pin_file} pin_order]} {
    lappend faults $pin_order
    set planned {}
} else {
    set planned [pin_order_pins $pin_order]
}
set placed {}
set named {}
foreach pin $planned {
    lassign $pin port side layer position
    dict set named $port 1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { lappend faults "no port $port in the design"; continue }
    set box [lindex [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }] 0]
    if {$box eq ""} { lappend faults "$port has no pin"; continue }
    lassign [box_um $box] x0 y0 x1 y1
    set at [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
    set along [expr {$at in {west east} ? ($y0 + $y1) / 2 - $die_y0 : ($x0 + $x1) / 2 - $die_x0}]
    set on [[$box getTechLayer] getName]
    if {$at ne $side} { lappend faults [expr {$at eq "inside" ? "$port off the die's edges" : "$port on the $at side, not $side"}]; continue }
    if {$on ne $layer} { lappend faults "$port on $on, not $layer" }
    if {abs($along - $position) > $tolerance} { lappend faults [format "%s at %.3f, not %.3f" $port $along $position] }
    dict lappend placed $side [list $port $at $on $along]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $named [$bterm getName]]} { lappend faults "[$bterm getName] not in $pin_file" }
}
foreach side {west east south north} {
    if {![dict exists $placed $side]} continue
    set want [lmap pin [pin_order_side $planned $side] { lindex $pin 0 }]
    set have [lmap pin [pin_order_side [dict get $placed $side] $side] { lindex $pin 0 }]
    foreach a $want b $have index [lsearch -all $want *] {
        if {$a ne $b} { lappend faults "$side side has $b where $pin_file puts $a (pin [expr {$index + 1}])"; break }
    }
}
result "pin order" [expr {![llength $faults]}] [expr {[llength $faults] ? "[join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? {; ...} : {}}]" : \
    [format "%d ports on their sides, layers and positions within %.3f um, in the order of %s" [llength $planned] $tolerance $pin_file]}]

# The pin order page is the generator's output of the pin order file
set faults {}
if {[catch {
    set channel [open doc/pin_order.rst]
    set committed [read $channel]
    close $channel
    if {$committed ne [pin_order_doc $pin_order]} { lappend faults "doc/pin_order.rst differs from what flow/pin_order.tcl makes of $pin_file; run make pin_order_doc" }
} message]} { lappend faults $message }
result "pin order page" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "doc/pin_order.rst is generated from $pin_file as it stands"}]

# Logic density in windows of 10 um outside the macros
set step 10.0
array set used {}
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set key [expr {int(($x0 - $core_x0) / $step)}],[expr {int(($y0 - $core_y0) / $step)}]
    if {![info exists used($key)]} { set used($key) 0.0 }
    set used($key) [expr {$used($key) + ($x1 - $x0) * ($y1 - $y0)}]
}
set worst 0.0
set worst_at ""
foreach key [array names used] {
    lassign [split $key ,] i j
    set wx0 [expr {$core_x0 + $i * $step}]
    set wy0 [expr {$core_y0 + $j * $step}]
    set wx1 [expr {min($wx0 + $step, $core_x1)}]
    set wy1 [expr {min($wy0 + $step, $core_y1)}]
    set free [expr {($wx1 - $wx0) * ($wy1 - $wy0)}]
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] u0 v0 u1 v1
        set w [expr {min($wx1, $u1 + $halo) - max($wx0, $u0 - $halo)}]
        set h [expr {min($wy1, $v1 + $halo) - max($wy0, $v0 - $halo)}]
        if {$w > 0 && $h > 0} { set free [expr {$free - $w * $h}] }
    }
    if {$free < 0.25 * $step * $step} continue
    set density [expr {$used($key) / $free}]
    if {$density > $worst} { set worst $density; set worst_at [format "(%.0f, %.0f)" $wx0 $wy0] }
}
result "logic density" [expr {$worst <= $::env(LOGIC_DENSITY_LIMIT)}] \
    [format "densest window %.0f%% at %s, limit %.0f%%" [expr {100 * $worst}] $worst_at [expr {100 * $::env(LOGIC_DENSITY_LIMIT)}]]

# Routing layers: signals up to M7, supply alone on M8 and M9. CHECK_ROUTED=1 checks a routed DEF,
# whose signal wires must stay on their layers, where a placed DEF must have none.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
set faults {}
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    set top [lindex [split $::env($setting) -] end]
    if {[string range $top 1 end] > 7} { lappend faults "$setting reaches $top" }
}
set limits [open signoff/cal_tracker.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"M7"} $text] || ![regexp {top_supply_layer\s*=\s*"M9"} $text]} { lappend faults "limits differ" }
array set supply_layers {}
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$special} { set supply_layers($layer) 1 } elseif {$layer in {M8 M9}} { lappend faults "[$net getName] on $layer" }
        }
    }
    if {!$special && !$routed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { lappend faults "[$net getName] is routed before the router" }
    }
}

# Keep the routed signal wires of a final DEF on the signal and clock layers
if {$routed} {
    set top [tcl::mathfunc::max {*}[lmap setting {SIGNAL_LAYERS CLOCK_LAYERS} { string range [lindex [split $::env($setting) -] end] 1 end }]]
    set channel [open $::env(PLACED_DEF)]
    set text [read $channel]
    close $channel
    if {![regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $text -> nets]} { lappend faults "no NETS section in the routed DEF" } else {
        set wire_layers {}
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M([0-9]+)} $nets] { dict set wire_layers $layer 1 }
        if {![dict size $wire_layers]} { lappend faults "no routed signal wire in the routed DEF" }
        foreach layer [dict keys $wire_layers] { if {$layer > $top} { lappend faults "signal wires on M$layer" } }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} { lappend faults "[$bterm getName] pin on $layer" }
        }
    }
}
foreach layer {M8 M9} { if {![info exists supply_layers($layer)]} { lappend faults "no supply mesh on $layer" } }
result "routing layers" [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), supply mesh on [lsort [array names supply_layers]]"}]

# Scan chains: trace each from scan_in to scan_out through buffers and inverters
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
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { lappend found [list flop $inst]; continue }
            set output [$inst findITerm Y]
            if {$pin eq "A" && $output ne "NULL" && [llength [$inst getITerms]] <= 4 && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}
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
proc single_reader {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $readers] == 1 && ![llength [$net getBTerms]]}
}
proc first_stage {flop} {
    set source [driving_flop [[$flop findITerm D] getNet]]
    if {$source eq "" || ![single_reader $flop]} { return 0 }
    if {[string match port:* $source]} { return [expr {[string range $source 5 end] in $::env(ASYNC_INPUTS)}] }
    expr {[clock_port [$source findITerm CLK]] ne [clock_port [$flop findITerm CLK]]}
}
set expected {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    dict incr expected $clock $count
}
# Spare flops, named with SPARE_PREFIX where the layout has spares, stand on no chain and are counted apart
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set scan_flops 0
set spare_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set faults {}
set domains {}
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set ended ""
    set flop ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net]
        set flops [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]} }]
        set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
        if {[llength $flops] == 1} {
            set flop [lindex $flops 0]
            dict set clocks [clock_port [$flop findITerm CLK]] 1
            incr length
            set net [[$flop findITerm QN] getNet]
            continue
        }
        if {[llength $flops] == 0 && "scan_out\[$index\]" in $ports} { set ended "scan_out\[$index\]" }
        break
    }
    incr chained $length
    if {$ended ne "scan_out\[$index\]"} { lappend faults "chain $index breaks after $length flops" }
    if {$flop ne "" && [first_stage $flop]} { lappend faults "chain $index ends on the first stage [$flop getName]" }
    if {[dict size $clocks] != 1} { lappend faults "chain $index spans [dict keys $clocks]" }
    dict incr domains [lindex [dict keys $clocks] 0]
    puts [format "      chain %d: %5d flops on %s" $index $length [join [dict keys $clocks] ,]]
}
if {$domains ne $expected} { lappend faults "chains per clock $domains, expected $expected" }
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops are on a chain" }
set spares [expr {$spare_flops ? ", $spare_flops spare flops apart" : ""}]
result "scan chains" [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "8 chains, $chained flops, each in one clock domain, none ending on a synchronizer$spares"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
